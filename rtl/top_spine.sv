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
  output logic [pdec_pkg::ENGINES-1:0]        cin_cfg,
  output logic [pdec_pkg::ENGINES-1:0]        cin_error,
  output logic [pdec_pkg::ENGINES-1:0][1:0]   cin_ctx,
  output logic [pdec_pkg::ENGINES-1:0][47:0]  cin_llr,
  output logic [pdec_pkg::ENGINES-1:0][7:0]   cin_frozen,
  output logic [pdec_pkg::ENGINES-1:0][7:0]   cin_tag,
  output logic [pdec_pkg::ENGINES-1:0]        cin_last,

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

  top_reset_stage u_merger_stage (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_n_in  (rst_n),
    .rst_n_out (merger_rst_n)
  );

  // one slice per engine, so that each can sit next to its own engine
  for (genvar e = 0; e < ENGINES; e++) begin : g_slice
    logic        local_stage;
    logic        local_rst_n;
    logic        reset;
    logic        valid_q;
    logic        credit_q;
    logic        result_q;
    logic        res_credit_q;
    logic [1:0]  credit_ctx_q;
    logic        cfg_q;
    logic        error_q;
    logic [1:0]  ctx_q;
    logic [47:0] llr_q;
    logic [7:0]  frozen_q;
    logic [7:0]  tag_q;
    logic        last_q;
    logic [63:0] data_q;
    logic        data_last_q;
    logic        bus_gclk;
    logic        result_gclk;

    // reset: the engine's pin and unit stages are matched here by two local stages
    top_reset_stage u_stage (
      .clk       (clk),
      .test_mode (test_mode),
      .rst_n_in  (rst_n),
      .rst_n_out (engine_rst_n[e])
    );

    top_reset_stage u_local_1 (
      .clk       (clk),
      .test_mode (test_mode),
      .rst_n_in  (engine_rst_n[e]),
      .rst_n_out (local_stage)
    );

    top_reset_stage u_local_2 (
      .clk       (clk),
      .test_mode (test_mode),
      .rst_n_in  (local_stage),
      .rst_n_out (local_rst_n)
    );

    assign reset = ~local_rst_n;

    // handshake bits
    always_ff @(posedge clk) begin
      if (reset) begin
        valid_q <= 1'b0;
        credit_q <= 1'b0;
        result_q <= 1'b0;
        res_credit_q <= 1'b0;
      end else begin
        valid_q <= bus_valid[e];
        credit_q <= engine_credit[e];
        result_q <= engine_res_valid[e];
        res_credit_q <= merger_res_credit[e];
      end
    end

    always_ff @(posedge clk) begin
      credit_ctx_q <= engine_credit_ctx[e];
    end

    // candidate bus
    clock_gate u_bus_gate (
      .clk         (clk),
      .enable      (bus_valid[e]),
      .test_enable (scan_en),
      .gclk        (bus_gclk)
    );

    always_ff @(posedge bus_gclk) begin
      cfg_q <= bus_cfg;
      error_q <= bus_error;
      ctx_q <= bus_ctx;
      llr_q <= bus_llr;
      frozen_q <= bus_frozen;
      tag_q <= bus_tag;
      last_q <= bus_last;
    end

    // result words
    clock_gate u_result_gate (
      .clk         (clk),
      .enable      (engine_res_valid[e]),
      .test_enable (scan_en),
      .gclk        (result_gclk)
    );

    always_ff @(posedge result_gclk) begin
      data_q <= engine_res_data[e];
      data_last_q <= engine_res_last[e];
    end

    assign cin_valid[e] = valid_q;
    assign cin_cfg[e] = cfg_q;
    assign cin_error[e] = error_q;
    assign cin_ctx[e] = ctx_q;
    assign cin_llr[e] = llr_q;
    assign cin_frozen[e] = frozen_q;
    assign cin_tag[e] = tag_q;
    assign cin_last[e] = last_q;
    assign credit_valid[e] = credit_q;
    assign credit_ctx[e] = credit_ctx_q;
    assign res_valid[e] = result_q;
    assign res_data[e] = data_q;
    assign res_last[e] = data_last_q;
    assign res_credit[e] = res_credit_q;
  end

endmodule
