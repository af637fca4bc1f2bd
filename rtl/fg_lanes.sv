module fg_lanes
  import pdec_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,

  input  logic                          s2_valid,
  input  logic [2:0]                    s2_kind,
  input  logic [1:0]                    s2_ctx,
  input  logic                          s2_swap,
  input  logic [PATHS-1:0][63:0]        xbar_data,
  input  logic [1:0][63:0]              chan_rdata,
  input  logic [PATHS-1:0][7:0]         sbits,

  input  logic                          s3_fg,

  input  logic                          s4_valid,
  input  logic [2:0]                    s4_kind,
  input  logic [1:0]                    s4_ctx,

  input  logic                          info_valid,
  input  logic [1:0]                    info_ctx,
  input  logic [PATHS-1:0][2:0]         info_parent,

  output logic [PATHS-1:0][63:0]        lane_out
);

  function automatic logic [7:0] magnitude(input logic [7:0] value);
    magnitude = value[7] ? 8'd0 - value : value;
  endfunction

  function automatic logic [7:0] f_llr(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] mag_a;
    logic [7:0] mag_b;
    logic [7:0] low;
    mag_a = magnitude(a);
    mag_b = magnitude(b);
    low = (mag_a < mag_b) ? mag_a : mag_b;
    f_llr = (a[7] ^ b[7]) ? 8'd0 - low : low;
  endfunction

  // the 9-bit sum saturates to -127 and 127
  function automatic logic [7:0] g_llr(input logic [7:0] a, input logic [7:0] b, input logic s);
    logic [8:0] sum;
    sum = s ? {b[7], b} - {a[7], a} : {b[7], b} + {a[7], a};
    if (!sum[8] && sum[7]) begin
      g_llr = 8'd127;
    end else if (sum[8] && (!sum[7] || sum[7:0] == 8'h80)) begin
      g_llr = 8'h81;
    end else begin
      g_llr = sum[7:0];
    end
  endfunction

  // leaf registers, level 2 and level 1
  logic [CONTEXTS-1:0][PATHS-1:0][31:0] leaf2;
  logic [CONTEXTS-1:0][PATHS-1:0][15:0] leaf1;

  // operands
  logic [PATHS-1:0][7:0][7:0] opa;
  logic [PATHS-1:0][7:0][7:0] opb;
  logic [PATHS-1:0][7:0]      opsum;
  logic [7:0][7:0]            chan_a;
  logic [7:0][7:0]            chan_b;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      chan_a[k] = {{2{chan_rdata[s2_swap][6 * k + 5]}}, chan_rdata[s2_swap][6 * k +: 6]};
      chan_b[k] = {{2{chan_rdata[~s2_swap][6 * k + 5]}}, chan_rdata[~s2_swap][6 * k +: 6]};
    end
  end

  logic [PATHS-1:0][7:0][7:0] next_a;
  logic [PATHS-1:0][7:0][7:0] next_b;
  logic                       hold_a;
  logic                       opa_clk;

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      next_a[p] = xbar_data[p];
      next_b[p] = xbar_data[p];
      case (s2_kind)
        OP_ROOT: begin
          next_a[p] = chan_a;
          next_b[p] = chan_b;
        end
        OP_LEAF2: begin
          next_b[p][3:0] = xbar_data[p][63:32];
        end
        OP_LEAF1: begin
          next_a[p][1:0] = leaf2[s2_ctx][p][15:0];
          next_b[p][1:0] = leaf2[s2_ctx][p][31:16];
        end
        OP_DECIDE: begin
          next_a[p][0] = leaf1[s2_ctx][p][7:0];
          next_b[p][0] = leaf1[s2_ctx][p][15:8];
        end
        default: begin
        end
      endcase
    end
  end

  // the first operand of a bank word stays from its first read to its second
  assign hold_a = s2_valid & (s2_kind == OP_BANK2);

  clock_gate u_gate_a (
    .clk         (clk),
    .enable      (~hold_a),
    .test_enable (scan_en),
    .gclk        (opa_clk)
  );

  always_ff @(posedge opa_clk) begin
    if (!hold_a) begin
      opa <= next_a;
    end
  end

  always_ff @(posedge clk) begin
    opb <= next_b;
    opsum <= sbits;
  end

  // lanes
  always_ff @(posedge clk) begin
    for (int p = 0; p < PATHS; p++) begin
      for (int k = 0; k < 8; k++) begin
        lane_out[p][8 * k +: 8] <= s3_fg ? g_llr(opa[p][k], opb[p][k], opsum[p][k]) : f_llr(opa[p][k], opb[p][k]);
      end
    end
  end

  // survivor copy, the updated context first and then each survivor's parent
  logic [PATHS-1:0][31:0] row2;
  logic [PATHS-1:0][15:0] row1;
  logic [PATHS-1:0][31:0] copy2;
  logic [PATHS-1:0][15:0] copy1;

  assign row2 = leaf2[info_ctx];
  assign row1 = leaf1[info_ctx];

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      copy2[p] = row2[info_parent[p]];
      copy1[p] = row1[info_parent[p]];
    end
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_leaf
    logic                   copy;
    logic                   write2;
    logic                   write1;
    logic                   leaf2_clk;
    logic                   leaf1_clk;
    logic [PATHS-1:0][31:0] leaf2_q;
    logic [PATHS-1:0][15:0] leaf1_q;

    assign copy = info_valid & (info_ctx == 2'(c));
    assign write2 = s4_valid & (s4_kind == OP_LEAF2) & (s4_ctx == 2'(c));
    assign write1 = s4_valid & (s4_kind == OP_LEAF1) & (s4_ctx == 2'(c));

    clock_gate u_gate2 (
      .clk         (clk),
      .enable      (copy | write2),
      .test_enable (scan_en),
      .gclk        (leaf2_clk)
    );

    clock_gate u_gate1 (
      .clk         (clk),
      .enable      (copy | write1),
      .test_enable (scan_en),
      .gclk        (leaf1_clk)
    );

    always_ff @(posedge leaf2_clk) begin
      if (copy) begin
        leaf2_q <= copy2;
      end else if (write2) begin
        for (int p = 0; p < PATHS; p++) begin
          leaf2_q[p] <= lane_out[p][31:0];
        end
      end
    end

    always_ff @(posedge leaf1_clk) begin
      if (copy) begin
        leaf1_q <= copy1;
      end else if (write1) begin
        for (int p = 0; p < PATHS; p++) begin
          leaf1_q[p] <= lane_out[p][15:0];
        end
      end
    end

    assign leaf2[c] = leaf2_q;
    assign leaf1[c] = leaf1_q;
  end

  // the lanes and the memory words are built for eight LLRs a word
  eight_lanes : assert property (@(posedge clk) LANES == 8);

endmodule
