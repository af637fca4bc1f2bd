module top_spine (
  input  logic                                clk,
  input  logic                                test_mode,
  input  logic                                scan_en,
  input  logic                                rst_n,
  output logic [pdec_pkg::ENGINES-1:0]        engine_rst_n,
  output logic                                merger_rst_n,

  input  logic [pdec_pkg::ENGINES-1:0]        bus_valid,
  input  logic                                bus_cfg,
  input  logic                                bus_error,
  input  logic [1:0]                          bus_ctx,
  input  logic [47:0]                         bus_llr,
  input  logic [7:0]                          bus_frozen,
  input  logic [7:0]                          bus_tag,
  input  logic                                bus_last,

  output logic [pdec_pkg::ENGINES-1:0]        cin_valid,
  output logic                                cin_cfg,
  output logic                                cin_error,
  output logic [1:0]                          cin_ctx,
  output logic [47:0]                         cin_llr,
  output logic [7:0]                          cin_frozen,
  output logic [7:0]                          cin_tag,
  output logic                                cin_last,

  input  logic [pdec_pkg::ENGINES-1:0]        engine_credit,
  input  logic [pdec_pkg::ENGINES-1:0][1:0]   engine_credit_ctx,
  output logic [pdec_pkg::ENGINES-1:0]        credit_valid,
  output logic [pdec_pkg::ENGINES-1:0][1:0]   credit_ctx,

  input  logic [pdec_pkg::ENGINES-1:0]        engine_res_valid,
  input  logic [pdec_pkg::ENGINES-1:0][63:0]  engine_res_data,
  input  logic [pdec_pkg::ENGINES-1:0]        engine_res_last,
  output logic [pdec_pkg::ENGINES-1:0]        res_valid,
  output logic [pdec_pkg::ENGINES-1:0][63:0]  res_data,
  output logic [pdec_pkg::ENGINES-1:0]        res_last,

  input  logic [pdec_pkg::ENGINES-1:0]        merger_res_credit,
  output logic [pdec_pkg::ENGINES-1:0]        res_credit
);

  import pdec_pkg::ENGINES;

  logic reset;
  logic local_stage_1;
  logic local_stage_2;
  logic local_rst_n;
  logic bus_gclk;

  // reset stages
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine_reset
    top_reset_stage u_stage (
      .clk       (clk),
      .test_mode (test_mode),
      .rst_n_in  (rst_n),
      .rst_n_out (engine_rst_n[e])
    );
  end

  top_reset_stage u_merger_stage (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_n_in  (rst_n),
    .rst_n_out (merger_rst_n)
  );

  // the spine's own registers sit as deep as the engines' unit registers
  top_reset_stage u_local_1 (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_n_in  (rst_n),
    .rst_n_out (local_stage_1)
  );

  top_reset_stage u_local_2 (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_n_in  (local_stage_1),
    .rst_n_out (local_stage_2)
  );

  top_reset_stage u_local_3 (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_n_in  (local_stage_2),
    .rst_n_out (local_rst_n)
  );

  assign reset = ~local_rst_n;

  // handshake bits
  always_ff @(posedge clk) begin
    if (reset) begin
      cin_valid <= '0;
      credit_valid <= '0;
      res_valid <= '0;
      res_credit <= '0;
    end else begin
      cin_valid <= bus_valid;
      credit_valid <= engine_credit;
      res_valid <= engine_res_valid;
      res_credit <= merger_res_credit;
    end
  end

  always_ff @(posedge clk) begin
    credit_ctx <= engine_credit_ctx;
  end

  // candidate bus
  clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (|bus_valid),
    .test_enable (scan_en),
    .gclk        (bus_gclk)
  );

  always_ff @(posedge bus_gclk) begin
    cin_cfg <= bus_cfg;
    cin_error <= bus_error;
    cin_ctx <= bus_ctx;
    cin_llr <= bus_llr;
    cin_frozen <= bus_frozen;
    cin_tag <= bus_tag;
    cin_last <= bus_last;
  end

  // result words
  for (genvar e = 0; e < ENGINES; e++) begin : g_result
    logic result_gclk;

    clock_gate u_result_gate (
      .clk         (clk),
      .enable      (engine_res_valid[e]),
      .test_enable (scan_en),
      .gclk        (result_gclk)
    );

    logic [63:0] word_data;
    logic        word_last;

    always_ff @(posedge result_gclk) begin
      word_data <= engine_res_data[e];
      word_last <= engine_res_last[e];
    end

    assign res_data[e] = word_data;
    assign res_last[e] = word_last;
  end

endmodule
