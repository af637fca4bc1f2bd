module pm_sel
  import pdec_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  input  logic                                  load_valid,
  input  logic [1:0]                            load_ctx,

  input  logic                                  s4_valid,
  input  logic [2:0]                            s4_kind,
  input  logic [1:0]                            s4_ctx,
  input  logic [8:0]                            s4_leaf,
  input  logic                                  s4_frozen,
  input  logic [PATHS-1:0][63:0]                lane_out,

  output logic                                  upd_valid,
  output logic                                  upd_info,
  output logic [1:0]                            upd_ctx,
  output logic [8:0]                            upd_leaf,
  output logic [PATHS-1:0][2:0]                 upd_parent,
  output logic [PATHS-1:0]                      upd_dec,
  output logic                                  info_valid,
  output logic [1:0]                            info_ctx,
  output logic [PATHS-1:0][2:0]                 info_parent,
  output logic [PATHS-1:0]                      info_dec,

  output logic [CONTEXTS-1:0][PATHS-1:0][11:0]  metric
);

  localparam int CANDS = 2 * PATHS;

  function automatic logic [11:0] add_sat(input logic [11:0] base, input logic [6:0] step);
    logic [12:0] sum;
    sum = {1'b0, base} + {6'd0, step};
    add_sat = sum[12] ? 12'(PM_MAX) : sum[11:0];
  endfunction

  // stage 4, candidate metrics
  logic                          decide;
  logic                          frozen_now;
  logic [CANDS-1:0][11:0]        cand;

  assign decide = s4_valid & (s4_kind == OP_DECIDE);
  assign frozen_now = decide & s4_frozen;

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      logic [7:0] llr;
      logic [6:0] mag;
      llr = lane_out[p][7:0];
      mag = llr[7] ? 7'(8'd0 - llr) : llr[6:0];
      cand[2 * p] = add_sat(metric[s4_ctx][p], llr[7] ? mag : 7'd0);
      cand[2 * p + 1] = add_sat(metric[s4_ctx][p], llr[7] ? 7'd0 : mag);
    end
  end

  logic                          s5_valid;
  logic [1:0]                    s5_ctx;
  logic [8:0]                    s5_leaf;
  logic [CANDS-1:0][11:0]        s5_cand;

  always_ff @(posedge clk) begin
    if (reset) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= decide & ~s4_frozen;
    end
  end

  always_ff @(posedge clk) begin
    s5_ctx <= s4_ctx;
    s5_leaf <= s4_leaf;
    s5_cand <= cand;
  end

  // stage 5, pairwise order, ahead[c][d] for c < d
  logic                          s6_valid;
  logic [1:0]                    s6_ctx;
  logic [8:0]                    s6_leaf;
  logic [CANDS-1:0][11:0]        s6_cand;
  logic [CANDS-1:0][CANDS-1:0]   s6_ahead;

  always_ff @(posedge clk) begin
    if (reset) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    s6_ctx <= s5_ctx;
    s6_leaf <= s5_leaf;
    s6_cand <= s5_cand;
    for (int c = 0; c < CANDS; c++) begin
      for (int d = 0; d < CANDS; d++) begin
        if (c < d) begin
          s6_ahead[c][d] <= s5_cand[c] <= s5_cand[d];
        end else begin
          s6_ahead[c][d] <= 1'b0;
        end
      end
    end
  end

  // stage 6, ranks and survivors
  logic [CANDS-1:0][3:0]         rank;
  logic [PATHS-1:0][2:0]         sel_parent;
  logic [PATHS-1:0]              sel_dec;
  logic [PATHS-1:0][11:0]        sel_metric;

  always_comb begin
    for (int c = 0; c < CANDS; c++) begin
      rank[c] = 4'd0;
      for (int d = 0; d < CANDS; d++) begin
        if (d < c) begin
          rank[c] = rank[c] + {3'd0, s6_ahead[d][c]};
        end else if (d > c) begin
          rank[c] = rank[c] + {3'd0, ~s6_ahead[c][d]};
        end
      end
    end
  end

  always_comb begin
    for (int r = 0; r < PATHS; r++) begin
      sel_parent[r] = 3'd0;
      sel_dec[r] = 1'b0;
      sel_metric[r] = 12'd0;
      for (int c = 0; c < CANDS; c++) begin
        if (rank[c] == 4'(r)) begin
          sel_parent[r] = 3'(c >> 1);
          sel_dec[r] = 1'(c & 1);
          sel_metric[r] = s6_cand[c];
        end
      end
    end
  end

  logic                          s7_valid;
  logic [1:0]                    s7_ctx;
  logic [8:0]                    s7_leaf;
  logic [PATHS-1:0][2:0]         s7_parent;
  logic [PATHS-1:0]              s7_dec;
  logic [PATHS-1:0][11:0]        s7_metric;

  always_ff @(posedge clk) begin
    if (reset) begin
      s7_valid <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
    end
  end

  always_ff @(posedge clk) begin
    s7_ctx <= s6_ctx;
    s7_leaf <= s6_leaf;
    s7_parent <= sel_parent;
    s7_dec <= sel_dec;
    s7_metric <= sel_metric;
  end

  // leaf update, frozen leaves at stage 4 and information leaves at stage 7
  assign info_valid = s7_valid;
  assign info_ctx = s7_ctx;
  assign info_parent = s7_parent;
  assign info_dec = s7_dec;

  assign upd_valid = frozen_now | s7_valid;
  assign upd_info = s7_valid;
  assign upd_ctx = s7_valid ? s7_ctx : s4_ctx;
  assign upd_leaf = s7_valid ? s7_leaf : s4_leaf;

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      upd_parent[p] = s7_valid ? s7_parent[p] : 3'(p);
      upd_dec[p] = s7_valid & s7_dec[p];
    end
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_metric
    logic                   start;
    logic                   write;
    logic                   metric_clk;
    logic [PATHS-1:0][11:0] metric_q;

    assign start = load_valid & (load_ctx == 2'(c));
    assign write = upd_valid & (upd_ctx == 2'(c));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (start | write),
      .test_enable (scan_en),
      .gclk        (metric_clk)
    );

    always_ff @(posedge metric_clk) begin
      for (int p = 0; p < PATHS; p++) begin
        if (start) begin
          metric_q[p] <= (p == 0) ? 12'd0 : 12'(PM_MAX);
        end else if (write) begin
          metric_q[p] <= s7_valid ? s7_metric[p] : cand[2 * p];
        end
      end
    end

    assign metric[c] = metric_q;
  end

  // assertions hold from the first reset on, because gate simulation starts from random register values
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  one_leaf_update : assert property (@(posedge clk) disable iff (reset || !checks_armed) !(frozen_now && s7_valid));

endmodule
