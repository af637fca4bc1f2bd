module pdec_top (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [47:0] in_llr,
  input  logic [7:0]  in_frozen,
  input  logic [7:0]  in_tag,
  input  logic        in_cfg,
  input  logic        in_last,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import pdec_pkg::ENGINES;

  logic                        spine_rst_n;
  logic                        west_rst_n;
  logic [ENGINES-1:0]          engine_rst_n;
  logic                        merger_rst_n;

  logic                        beat_valid;
  logic                        beat_first;
  logic                        beat_cfg;
  logic                        beat_error;
  logic                        beat_last;
  logic [47:0]                 beat_llr;
  logic [7:0]                  beat_frozen;
  logic [7:0]                  beat_tag;
  logic                        all_busy;
  logic                        spare_busy;

  logic [ENGINES-1:0]          bus_valid;
  logic                        bus_cfg;
  logic                        bus_error;
  logic [1:0]                  bus_ctx;
  logic [47:0]                 bus_llr;
  logic [7:0]                  bus_frozen;
  logic [7:0]                  bus_tag;
  logic                        bus_last;

  logic [ENGINES-1:0]          cin_valid;
  logic [ENGINES-1:0]          cin_cfg;
  logic [ENGINES-1:0]          cin_error;
  logic [ENGINES-1:0][1:0]     cin_ctx;
  logic [ENGINES-1:0][47:0]    cin_llr;
  logic [ENGINES-1:0][7:0]     cin_frozen;
  logic [ENGINES-1:0][7:0]     cin_tag;
  logic [ENGINES-1:0]          cin_last;

  logic [ENGINES-1:0]          engine_credit;
  logic [ENGINES-1:0][1:0]     engine_credit_ctx;
  logic [ENGINES-1:0]          credit_valid;
  logic [ENGINES-1:0][1:0]     credit_ctx;

  logic [ENGINES-1:0]          engine_res_valid;
  logic [ENGINES-1:0][63:0]    engine_res_data;
  logic [ENGINES-1:0]          engine_res_last;
  logic [ENGINES-1:0]          res_valid;
  logic [ENGINES-1:0][63:0]    res_data;
  logic [ENGINES-1:0]          res_last;
  logic [ENGINES-1:0]          merger_res_credit;
  logic [ENGINES-1:0]          res_credit;

  logic [7:0]                  scan_handoff_q;
  logic [7:0]                  scan_after_0;
  logic [7:0]                  scan_after_3;
  logic [7:0]                  scan_after_1;
  logic [7:0]                  scan_after_4;
  logic [7:0]                  scan_after_2;

  top_reset u_reset (
    .clk         (clk),
    .test_mode   (test_mode),
    .rst_n       (rst_n),
    .spine_rst_n (spine_rst_n),
    .west_rst_n  (west_rst_n)
  );

  top_ingress u_ingress (
    .clk         (clk),
    .rst_n       (west_rst_n),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_llr      (in_llr),
    .in_frozen   (in_frozen),
    .in_tag      (in_tag),
    .in_cfg      (in_cfg),
    .in_last     (in_last),
    .all_busy    (all_busy),
    .spare_busy  (spare_busy),
    .beat_valid  (beat_valid),
    .beat_first  (beat_first),
    .beat_cfg    (beat_cfg),
    .beat_error  (beat_error),
    .beat_last   (beat_last),
    .beat_llr    (beat_llr),
    .beat_frozen (beat_frozen),
    .beat_tag    (beat_tag)
  );

  top_dispatch u_dispatch (
    .clk          (clk),
    .rst_n        (west_rst_n),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_first   (beat_first),
    .beat_cfg     (beat_cfg),
    .beat_error   (beat_error),
    .beat_last    (beat_last),
    .beat_llr     (beat_llr),
    .beat_frozen  (beat_frozen),
    .beat_tag     (beat_tag),
    .all_busy     (all_busy),
    .spare_busy   (spare_busy),
    .credit_valid (credit_valid),
    .credit_ctx   (credit_ctx),
    .bus_valid    (bus_valid),
    .bus_cfg      (bus_cfg),
    .bus_error    (bus_error),
    .bus_ctx      (bus_ctx),
    .bus_llr      (bus_llr),
    .bus_frozen   (bus_frozen),
    .bus_tag      (bus_tag),
    .bus_last     (bus_last)
  );

  top_spine u_spine (
    .clk               (clk),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .rst_n             (spine_rst_n),
    .engine_rst_n      (engine_rst_n),
    .merger_rst_n      (merger_rst_n),
    .bus_valid         (bus_valid),
    .bus_cfg           (bus_cfg),
    .bus_error         (bus_error),
    .bus_ctx           (bus_ctx),
    .bus_llr           (bus_llr),
    .bus_frozen        (bus_frozen),
    .bus_tag           (bus_tag),
    .bus_last          (bus_last),
    .cin_valid         (cin_valid),
    .cin_cfg           (cin_cfg),
    .cin_error         (cin_error),
    .cin_ctx           (cin_ctx),
    .cin_llr           (cin_llr),
    .cin_frozen        (cin_frozen),
    .cin_tag           (cin_tag),
    .cin_last          (cin_last),
    .engine_credit     (engine_credit),
    .engine_credit_ctx (engine_credit_ctx),
    .credit_valid      (credit_valid),
    .credit_ctx        (credit_ctx),
    .engine_res_valid  (engine_res_valid),
    .engine_res_data   (engine_res_data),
    .engine_res_last   (engine_res_last),
    .res_valid         (res_valid),
    .res_data          (res_data),
    .res_last          (res_last),
    .merger_res_credit (merger_res_credit),
    .res_credit        (res_credit)
  );

  // the last register of each of the top's scan segments: chain k leaves the top's registers here
  // and enters engine 0, so that the engine's scan inputs have the same driver in the synthesized
  // netlist and in the layout; in functional operation it samples scan_in, which nothing else reads
  always_ff @(posedge clk) begin
    scan_handoff_q <= scan_in;
  end

  // scan chains run through the engines in the order 0, 3, 1, 4, 2, 5
  pdec_engine u_engine_0 (
    .clk            (clk),
    .rst_n          (engine_rst_n[0]),
    .cin_valid      (cin_valid[0]),
    .cin_cfg        (cin_cfg[0]),
    .cin_error      (cin_error[0]),
    .cin_ctx        (cin_ctx[0]),
    .cin_llr        (cin_llr[0]),
    .cin_frozen     (cin_frozen[0]),
    .cin_tag        (cin_tag[0]),
    .cin_last       (cin_last[0]),
    .cin_credit     (engine_credit[0]),
    .cin_credit_ctx (engine_credit_ctx[0]),
    .res_valid      (engine_res_valid[0]),
    .res_data       (engine_res_data[0]),
    .res_last       (engine_res_last[0]),
    .res_credit     (res_credit[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_handoff_q),
    .scan_out       (scan_after_0)
  );

  pdec_engine u_engine_1 (
    .clk            (clk),
    .rst_n          (engine_rst_n[1]),
    .cin_valid      (cin_valid[1]),
    .cin_cfg        (cin_cfg[1]),
    .cin_error      (cin_error[1]),
    .cin_ctx        (cin_ctx[1]),
    .cin_llr        (cin_llr[1]),
    .cin_frozen     (cin_frozen[1]),
    .cin_tag        (cin_tag[1]),
    .cin_last       (cin_last[1]),
    .cin_credit     (engine_credit[1]),
    .cin_credit_ctx (engine_credit_ctx[1]),
    .res_valid      (engine_res_valid[1]),
    .res_data       (engine_res_data[1]),
    .res_last       (engine_res_last[1]),
    .res_credit     (res_credit[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_after_3),
    .scan_out       (scan_after_1)
  );

  pdec_engine u_engine_2 (
    .clk            (clk),
    .rst_n          (engine_rst_n[2]),
    .cin_valid      (cin_valid[2]),
    .cin_cfg        (cin_cfg[2]),
    .cin_error      (cin_error[2]),
    .cin_ctx        (cin_ctx[2]),
    .cin_llr        (cin_llr[2]),
    .cin_frozen     (cin_frozen[2]),
    .cin_tag        (cin_tag[2]),
    .cin_last       (cin_last[2]),
    .cin_credit     (engine_credit[2]),
    .cin_credit_ctx (engine_credit_ctx[2]),
    .res_valid      (engine_res_valid[2]),
    .res_data       (engine_res_data[2]),
    .res_last       (engine_res_last[2]),
    .res_credit     (res_credit[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_after_4),
    .scan_out       (scan_after_2)
  );

  pdec_engine u_engine_3 (
    .clk            (clk),
    .rst_n          (engine_rst_n[3]),
    .cin_valid      (cin_valid[3]),
    .cin_cfg        (cin_cfg[3]),
    .cin_error      (cin_error[3]),
    .cin_ctx        (cin_ctx[3]),
    .cin_llr        (cin_llr[3]),
    .cin_frozen     (cin_frozen[3]),
    .cin_tag        (cin_tag[3]),
    .cin_last       (cin_last[3]),
    .cin_credit     (engine_credit[3]),
    .cin_credit_ctx (engine_credit_ctx[3]),
    .res_valid      (engine_res_valid[3]),
    .res_data       (engine_res_data[3]),
    .res_last       (engine_res_last[3]),
    .res_credit     (res_credit[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_after_0),
    .scan_out       (scan_after_3)
  );

  pdec_engine u_engine_4 (
    .clk            (clk),
    .rst_n          (engine_rst_n[4]),
    .cin_valid      (cin_valid[4]),
    .cin_cfg        (cin_cfg[4]),
    .cin_error      (cin_error[4]),
    .cin_ctx        (cin_ctx[4]),
    .cin_llr        (cin_llr[4]),
    .cin_frozen     (cin_frozen[4]),
    .cin_tag        (cin_tag[4]),
    .cin_last       (cin_last[4]),
    .cin_credit     (engine_credit[4]),
    .cin_credit_ctx (engine_credit_ctx[4]),
    .res_valid      (engine_res_valid[4]),
    .res_data       (engine_res_data[4]),
    .res_last       (engine_res_last[4]),
    .res_credit     (res_credit[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_after_1),
    .scan_out       (scan_after_4)
  );

  pdec_engine u_engine_5 (
    .clk            (clk),
    .rst_n          (engine_rst_n[5]),
    .cin_valid      (cin_valid[5]),
    .cin_cfg        (cin_cfg[5]),
    .cin_error      (cin_error[5]),
    .cin_ctx        (cin_ctx[5]),
    .cin_llr        (cin_llr[5]),
    .cin_frozen     (cin_frozen[5]),
    .cin_tag        (cin_tag[5]),
    .cin_last       (cin_last[5]),
    .cin_credit     (engine_credit[5]),
    .cin_credit_ctx (engine_credit_ctx[5]),
    .res_valid      (engine_res_valid[5]),
    .res_data       (engine_res_data[5]),
    .res_last       (engine_res_last[5]),
    .res_credit     (res_credit[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_after_2),
    .scan_out       (scan_out)
  );

  top_merger u_merger (
    .clk        (clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .rst_n      (merger_rst_n),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_last   (res_last),
    .res_credit (merger_res_credit),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_last   (out_last)
  );

endmodule
