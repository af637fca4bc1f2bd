module top_merger (
  input  logic                                clk,
  input  logic                                test_mode,
  input  logic                                scan_en,
  input  logic                                rst_n,

  input  logic [pdec_pkg::ENGINES-1:0]        res_valid,
  input  logic [pdec_pkg::ENGINES-1:0][63:0]  res_data,
  input  logic [pdec_pkg::ENGINES-1:0]        res_last,
  output logic [pdec_pkg::ENGINES-1:0]        res_credit,

  output logic                                out_valid,
  input  logic                                out_ready,
  output logic [63:0]                         out_data,
  output logic                                out_last
);

  import pdec_pkg::ENGINES;

  logic                        stage_rst_n;
  logic                        local_rst_n;
  logic                        reset;

  logic [ENGINES-1:0]          request;
  logic [ENGINES-1:0]          pop;
  logic [ENGINES-1:0][63:0]    head_data;
  logic [ENGINES-1:0]          head_last;

  logic                        in_packet;
  logic [ENGINES-1:0]          last_engine;
  logic [ENGINES-1:0]          higher;
  logic [ENGINES-1:0]          masked;
  logic [ENGINES-1:0]          pick_from;
  logic [ENGINES-1:0]          grant;
  logic [ENGINES-1:0]          source;
  logic                        push;
  logic [63:0]                 selected_data;
  logic                        selected_last;

  logic                        skid_valid;
  logic [63:0]                 skid_data;
  logic                        skid_last;
  logic                        main_load;
  logic                        main_gclk;
  logic                        skid_gclk;

  // east end reset stages, as deep as the engine's two
  top_reset_stage u_reset_1 (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_n_in  (rst_n),
    .rst_n_out (stage_rst_n)
  );

  top_reset_stage u_reset_2 (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_n_in  (stage_rst_n),
    .rst_n_out (local_rst_n)
  );

  assign reset = ~local_rst_n;

  // result buffers
  for (genvar e = 0; e < ENGINES; e++) begin : g_buffer
    top_result_buffer u_buffer (
      .clk        (clk),
      .rst_n      (local_rst_n),
      .scan_en    (scan_en),
      .write      (res_valid[e]),
      .write_data (res_data[e]),
      .write_last (res_last[e]),
      .read       (pop[e]),
      .read_valid (request[e]),
      .read_data  (head_data[e]),
      .read_last  (head_last[e])
    );
  end

  // packet round robin
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      higher[e] = seen;
      seen = seen | last_engine[e];
    end
  end

  assign masked = request & higher;
  assign pick_from = (masked != '0) ? masked : request;

  always_comb begin
    grant = '0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (pick_from[e]) begin
        grant = '0;
        grant[e] = 1'b1;
      end
    end
  end

  assign source = in_packet ? last_engine : grant;
  assign push = ((source & request) != '0) & ~skid_valid;
  assign pop = push ? source : '0;

  always_comb begin
    selected_data = '0;
    selected_last = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      if (source[e]) begin
        selected_data = head_data[e];
        selected_last = head_last[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_packet <= 1'b0;
      last_engine <= '0;
      last_engine[ENGINES-1] <= 1'b1;
      res_credit <= '0;
    end else begin
      if (push) begin
        in_packet <= ~selected_last;
        last_engine <= source;
      end
      res_credit <= pop;
    end
  end

  // egress skid buffer, out_ready only steers registers
  assign main_load = ~out_valid | out_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_load) begin
        out_valid <= skid_valid | push;
      end
      skid_valid <= out_valid & ~out_ready & (skid_valid | push);
    end
  end

  clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load & (skid_valid | push)),
    .test_enable (scan_en),
    .gclk        (main_gclk)
  );

  always_ff @(posedge main_gclk) begin
    if (skid_valid) begin
      out_data <= skid_data;
      out_last <= skid_last;
    end else begin
      out_data <= selected_data;
      out_last <= selected_last;
    end
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gclk        (skid_gclk)
  );

  always_ff @(posedge skid_gclk) begin
    skid_data <= selected_data;
    skid_last <= selected_last;
  end

  // assertions hold from the first reset on, because gate simulation starts from random register values
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  // assertions
  no_offer_in_reset : assert property (@(posedge clk) reset |=> !out_valid);
  output_held : assert property (@(posedge clk) disable iff (reset || !checks_armed) out_valid && !out_ready |=> out_valid && $stable(out_data) && $stable(out_last));
  packet_stays_open : assert property (@(posedge clk) disable iff (reset || !checks_armed) in_packet && !push |=> in_packet && $stable(last_engine));
  packet_from_one_engine : assert property (@(posedge clk) disable iff (reset || !checks_armed) in_packet && push |-> source == last_engine);
  skid_behind_main : assert property (@(posedge clk) disable iff (reset || !checks_armed) skid_valid |-> out_valid);

endmodule
