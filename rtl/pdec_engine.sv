module pdec_engine
  import pdec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cin_valid,
  input  logic        cin_cfg,
  input  logic        cin_error,
  input  logic [1:0]  cin_ctx,
  input  logic [47:0] cin_llr,
  input  logic [7:0]  cin_frozen,
  input  logic [7:0]  cin_tag,
  input  logic        cin_last,
  output logic        cin_credit,
  output logic [1:0]  cin_credit_ctx,
  output logic        res_valid,
  output logic [63:0] res_data,
  output logic        res_last,
  input  logic        res_credit,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

  // reset, one stage at the pin and one in front of every unit
  logic reset_pin;
  logic reset_input;
  logic reset_ctrl;
  logic reset_xbar;
  logic reset_psum;
  logic reset_pm;
  logic reset_crc;
  logic reset_surv;
  logic reset_result;

  eng_reset_stage u_reset_pin (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_in  (~rst_n),
    .reset     (reset_pin)
  );

  eng_reset_stage u_reset_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_in  (reset_pin),
    .reset     (reset_input)
  );

  eng_reset_stage u_reset_ctrl (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_in  (reset_pin),
    .reset     (reset_ctrl)
  );

  eng_reset_stage u_reset_xbar (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_in  (reset_pin),
    .reset     (reset_xbar)
  );

  eng_reset_stage u_reset_psum (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_in  (reset_pin),
    .reset     (reset_psum)
  );

  eng_reset_stage u_reset_pm (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_in  (reset_pin),
    .reset     (reset_pm)
  );

  eng_reset_stage u_reset_crc (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_in  (reset_pin),
    .reset     (reset_crc)
  );

  eng_reset_stage u_reset_surv (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_in  (reset_pin),
    .reset     (reset_surv)
  );

  eng_reset_stage u_reset_result (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_in  (reset_pin),
    .reset     (reset_result)
  );

  // input side
  logic                                 free_valid;
  logic [1:0]                           free_ctx;
  logic                                 chan_ren;
  logic [1:0][6:0]                      chan_raddr;
  logic [1:0][63:0]                     chan_rdata;
  logic                                 load_valid;
  logic [1:0]                           load_ctx;
  logic                                 load_malformed;
  logic [CONTEXTS-1:0][1:0]             ctx_n_code;
  logic [CONTEXTS-1:0][7:0]             ctx_k;
  logic [CONTEXTS-1:0][7:0]             ctx_tag;
  logic [CONTEXTS-1:0]                  ctx_table;
  logic [1:0][RNTI_ENTRIES-1:0][15:0]   cfg_rnti;
  logic [1:0][RNTI_ENTRIES-1:0]         cfg_enable;
  logic [1:0]                           cfg_et;

  eng_input u_input (
    .clk            (clk),
    .reset          (reset_input),
    .scan_en        (scan_en),
    .cin_valid      (cin_valid),
    .cin_cfg        (cin_cfg),
    .cin_error      (cin_error),
    .cin_ctx        (cin_ctx),
    .cin_llr        (cin_llr),
    .cin_frozen     (cin_frozen),
    .cin_tag        (cin_tag),
    .cin_last       (cin_last),
    .chan_ren       (chan_ren),
    .chan_raddr     (chan_raddr),
    .chan_rdata     (chan_rdata),
    .load_valid     (load_valid),
    .load_ctx       (load_ctx),
    .load_malformed (load_malformed),
    .ctx_n_code     (ctx_n_code),
    .ctx_k          (ctx_k),
    .ctx_tag        (ctx_tag),
    .ctx_table      (ctx_table),
    .cfg_rnti       (cfg_rnti),
    .cfg_enable     (cfg_enable),
    .cfg_et         (cfg_et)
  );

  // issue and operation pipeline
  logic [CONTEXTS-1:0]           t_valid;
  logic [CONTEXTS-1:0]           et_stop;
  logic [2:0]                    iss_kind;
  logic [1:0]                    iss_ctx;
  logic [3:0]                    iss_lvl;
  logic                          iss_info;
  logic                          bank_ren;
  logic [7:0]                    bank_raddr;
  logic                          psum_ren;
  logic [3:0]                    psum_chunk;
  logic [3:0]                    psum_wchunk;
  logic                          s2_valid;
  logic [2:0]                    s2_kind;
  logic [1:0]                    s2_ctx;
  logic [3:0]                    s2_lvl;
  logic [1:0]                    s2_byte;
  logic [4:0]                    s2_offset;
  logic                          s2_swap;
  logic                          s3_fg;
  logic                          s4_valid;
  logic [2:0]                    s4_kind;
  logic [1:0]                    s4_ctx;
  logic [3:0]                    s4_lvl;
  logic [4:0]                    s4_word;
  logic [8:0]                    s4_leaf;
  logic                          s4_frozen;
  logic                          fin_valid;
  logic [1:0]                    fin_ctx;
  logic                          fin_malformed;

  ctx_ctrl u_ctrl (
    .clk            (clk),
    .reset          (reset_ctrl),
    .load_valid     (load_valid),
    .load_ctx       (load_ctx),
    .load_malformed (load_malformed),
    .ctx_n_code     (ctx_n_code),
    .chan_rdata     (chan_rdata),
    .t_valid        (t_valid),
    .et_stop        (et_stop),
    .credit_valid   (free_valid),
    .credit_ctx     (free_ctx),
    .iss_kind       (iss_kind),
    .iss_ctx        (iss_ctx),
    .iss_lvl        (iss_lvl),
    .iss_info       (iss_info),
    .bank_ren       (bank_ren),
    .bank_raddr     (bank_raddr),
    .chan_ren       (chan_ren),
    .chan_raddr     (chan_raddr),
    .psum_ren       (psum_ren),
    .psum_chunk     (psum_chunk),
    .psum_wchunk    (psum_wchunk),
    .s2_valid       (s2_valid),
    .s2_kind        (s2_kind),
    .s2_ctx         (s2_ctx),
    .s2_lvl         (s2_lvl),
    .s2_byte        (s2_byte),
    .s2_offset      (s2_offset),
    .s2_swap        (s2_swap),
    .s3_fg          (s3_fg),
    .s4_valid       (s4_valid),
    .s4_kind        (s4_kind),
    .s4_ctx         (s4_ctx),
    .s4_lvl         (s4_lvl),
    .s4_word        (s4_word),
    .s4_leaf        (s4_leaf),
    .s4_frozen      (s4_frozen),
    .fin_valid      (fin_valid),
    .fin_ctx        (fin_ctx),
    .fin_malformed  (fin_malformed)
  );

  // leaf update bus
  logic                                 upd_valid;
  logic                                 upd_info;
  logic [1:0]                           upd_ctx;
  logic [8:0]                           upd_leaf;
  logic [PATHS-1:0][2:0]                upd_parent;
  logic [PATHS-1:0]                     upd_dec;
  logic                                 info_valid;
  logic [1:0]                           info_ctx;
  logic [PATHS-1:0][2:0]                info_parent;
  logic [PATHS-1:0]                     info_dec;

  // datapath
  logic [PATHS-1:0][63:0]               xbar_data;
  logic [PATHS-1:0][63:0]               lane_out;
  logic [PATHS-1:0][7:0]                sbits;
  logic [CONTEXTS-1:0][PATHS-1:0][11:0] metric;
  logic [CONTEXTS-1:0][PATHS-1:0]       fail;
  logic [CONTEXTS-1:0][PATHS-1:0][7:0]  mask;

  ptr_xbar u_ptr_xbar (
    .clk        (clk),
    .reset      (reset_xbar),
    .scan_en    (scan_en),
    .iss_kind   (iss_kind),
    .iss_ctx    (iss_ctx),
    .iss_lvl    (iss_lvl),
    .bank_ren   (bank_ren),
    .bank_raddr (bank_raddr),
    .s4_valid   (s4_valid),
    .s4_kind    (s4_kind),
    .s4_ctx     (s4_ctx),
    .s4_lvl     (s4_lvl),
    .s4_word    (s4_word),
    .wdata      (lane_out),
    .info_valid  (info_valid),
    .info_ctx    (info_ctx),
    .info_parent (info_parent),
    .xbar_data   (xbar_data)
  );

  psum u_psum_unit (
    .clk         (clk),
    .reset       (reset_psum),
    .scan_en     (scan_en),
    .iss_ctx     (iss_ctx),
    .psum_ren    (psum_ren),
    .psum_chunk  (psum_chunk),
    .psum_wchunk (psum_wchunk),
    .s2_valid    (s2_valid),
    .s2_kind     (s2_kind),
    .s2_ctx      (s2_ctx),
    .s2_lvl      (s2_lvl),
    .s2_byte     (s2_byte),
    .s2_offset   (s2_offset),
    .s4_valid    (s4_valid),
    .s4_kind     (s4_kind),
    .s4_ctx      (s4_ctx),
    .upd_valid   (upd_valid),
    .upd_info    (upd_info),
    .upd_ctx     (upd_ctx),
    .upd_leaf    (upd_leaf),
    .upd_parent  (upd_parent),
    .upd_dec     (upd_dec),
    .sbits       (sbits)
  );

  fg_lanes u_fg_lanes (
    .clk        (clk),
    .scan_en    (scan_en),
    .s2_valid   (s2_valid),
    .s2_kind    (s2_kind),
    .s2_ctx     (s2_ctx),
    .s2_swap    (s2_swap),
    .xbar_data  (xbar_data),
    .chan_rdata (chan_rdata),
    .sbits      (sbits),
    .s3_fg      (s3_fg),
    .s4_valid   (s4_valid),
    .s4_kind    (s4_kind),
    .s4_ctx     (s4_ctx),
    .info_valid  (info_valid),
    .info_ctx    (info_ctx),
    .info_parent (info_parent),
    .lane_out    (lane_out)
  );

  pm_sel u_pm_sel (
    .clk        (clk),
    .reset      (reset_pm),
    .scan_en    (scan_en),
    .load_valid (load_valid),
    .load_ctx   (load_ctx),
    .s4_valid   (s4_valid),
    .s4_kind    (s4_kind),
    .s4_ctx     (s4_ctx),
    .s4_leaf    (s4_leaf),
    .s4_frozen  (s4_frozen),
    .lane_out   (lane_out),
    .upd_valid  (upd_valid),
    .upd_info   (upd_info),
    .upd_ctx    (upd_ctx),
    .upd_leaf   (upd_leaf),
    .upd_parent (upd_parent),
    .upd_dec    (upd_dec),
    .info_valid  (info_valid),
    .info_ctx    (info_ctx),
    .info_parent (info_parent),
    .info_dec    (info_dec),
    .metric     (metric)
  );

  crc_chk u_crc_chk (
    .clk            (clk),
    .reset          (reset_crc),
    .scan_en        (scan_en),
    .load_valid     (load_valid),
    .load_ctx       (load_ctx),
    .load_malformed (load_malformed),
    .ctx_k          (ctx_k),
    .ctx_table      (ctx_table),
    .cfg_rnti       (cfg_rnti),
    .cfg_enable     (cfg_enable),
    .cfg_et         (cfg_et),
    .iss_info       (iss_info),
    .iss_ctx        (iss_ctx),
    .info_valid     (info_valid),
    .info_ctx       (info_ctx),
    .info_parent    (info_parent),
    .info_dec       (info_dec),
    .t_valid        (t_valid),
    .et_stop        (et_stop),
    .fail           (fail),
    .mask           (mask)
  );

  // end of a candidate
  logic                 result_valid;
  logic                 result_taken;
  logic [1:0]           result_ctx;
  logic [63:0]          result_status;
  logic [2:0][63:0]     result_payload;
  logic [1:0]           result_words;

  surv_tb u_surv_tb (
    .clk            (clk),
    .reset          (reset_surv),
    .load_valid     (load_valid),
    .load_ctx       (load_ctx),
    .fin_valid      (fin_valid),
    .fin_ctx        (fin_ctx),
    .fin_malformed  (fin_malformed),
    .info_valid     (info_valid),
    .info_ctx       (info_ctx),
    .info_parent    (info_parent),
    .info_dec       (info_dec),
    .ctx_n_code     (ctx_n_code),
    .ctx_k          (ctx_k),
    .ctx_tag        (ctx_tag),
    .ctx_table      (ctx_table),
    .cfg_et         (cfg_et),
    .metric         (metric),
    .fail           (fail),
    .mask           (mask),
    .result_taken   (result_taken),
    .result_valid   (result_valid),
    .result_ctx     (result_ctx),
    .result_status  (result_status),
    .result_payload (result_payload),
    .result_words   (result_words)
  );

  eng_result u_result (
    .clk            (clk),
    .reset          (reset_result),
    .res_credit     (res_credit),
    .result_valid   (result_valid),
    .result_ctx     (result_ctx),
    .result_status  (result_status),
    .result_payload (result_payload),
    .result_words   (result_words),
    .result_taken   (result_taken),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_last       (res_last),
    .cin_credit     (cin_credit),
    .cin_credit_ctx (cin_credit_ctx),
    .free_valid     (free_valid),
    .free_ctx       (free_ctx)
  );

  // assertions hold from the first reset on, because gate simulation starts from random register values
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_ctrl)
      checks_armed <= 1'b1;
  end

  // an information decision is written back exactly six cycles after its issue, unless a reset is
  // sampled on one of the edges from the one that samples the issue on, and no other write-back of
  // an information decision exists
  info_update_after_six : assert property (@(posedge clk) disable iff (reset_ctrl || !checks_armed) ($past(iss_info, 6) && !$past(reset_ctrl, 1) && !$past(reset_ctrl, 2) && !$past(reset_ctrl, 3) && !$past(reset_ctrl, 4) && !$past(reset_ctrl, 5) && !$past(reset_ctrl, 6)) |-> (upd_info && upd_ctx == $past(iss_ctx, 6)));
  info_update_has_issue : assert property (@(posedge clk) disable iff (reset_ctrl || !checks_armed) upd_info |-> $past(iss_info, 6));

endmodule
