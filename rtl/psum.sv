module psum
  import pdec_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic [1:0]                    iss_ctx,
  input  logic                          psum_ren,
  input  logic [3:0]                    psum_chunk,
  input  logic [3:0]                    psum_wchunk,

  input  logic                          s2_valid,
  input  logic [2:0]                    s2_kind,
  input  logic [1:0]                    s2_ctx,
  input  logic [3:0]                    s2_lvl,
  input  logic [1:0]                    s2_byte,
  input  logic [4:0]                    s2_offset,

  input  logic                          s4_valid,
  input  logic [2:0]                    s4_kind,
  input  logic [1:0]                    s4_ctx,

  input  logic                          upd_valid,
  input  logic                          upd_info,
  input  logic [1:0]                    upd_ctx,
  input  logic [8:0]                    upd_leaf,
  input  logic [PATHS-1:0][2:0]         upd_parent,
  input  logic [PATHS-1:0]              upd_dec,

  output logic [PATHS-1:0][7:0]         sbits
);

  // combines inside the chunk of every node that ends at bit b
  function automatic logic [31:0] cascade(input logic [31:0] chunk, input logic [4:0] b);
    logic [31:0] value;
    logic [4:0]  mask;
    value = chunk;
    for (int l = 1; l <= 5; l++) begin
      mask = 5'((6'd1 << l) - 6'd1);
      if ((b & mask) == mask) begin
        for (int x = 0; x < 32; x++) begin
          if (((x >> (l - 1)) & 1) == 0 && (5'(x) >> l) == (b >> l)) begin
            value[x] = value[x] ^ value[x + (1 << (l - 1))];
          end
        end
      end
    end
    cascade = value;
  endfunction

  logic [CONTEXTS-1:0][PATHS-1:0][CHUNKS-1:0][2:0] cptr;
  logic [CONTEXTS-1:0][PATHS-1:0][31:0]            current;

  // read side
  logic [PATHS-1:0][2:0]   s2_lane;
  logic [3:0]              s2_wchunk;
  logic [3:0]              s3_wchunk;
  logic [3:0]              s4_wchunk;
  logic [255:0]            mem_rdata;
  logic [PATHS-1:0][31:0]  lane;
  logic [PATHS-1:0][31:0]  left_half;
  logic [PATHS-1:0][31:0]  combined;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PATHS; p++) begin
      s2_lane[p] <= cptr[iss_ctx][p][psum_chunk];
    end
    s2_wchunk <= psum_wchunk;
    s3_wchunk <= s2_wchunk;
    s4_wchunk <= s3_wchunk;
  end

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      lane[p] = mem_rdata[32 * s2_lane[p] +: 32];
    end
  end

  // the left chunk is read in the cycle before the right one
  logic comb_load;
  logic comb_clk;

  always_ff @(posedge clk) begin
    left_half <= lane;
  end

  assign comb_load = s2_valid & (s2_kind == OP_COMB2);

  clock_gate u_gate_comb (
    .clk         (clk),
    .enable      (comb_load),
    .test_enable (scan_en),
    .gclk        (comb_clk)
  );

  always_ff @(posedge comb_clk) begin
    if (comb_load) begin
      for (int p = 0; p < PATHS; p++) begin
        combined[p] <= left_half[p] ^ lane[p];
      end
    end
  end

  // partial sums of the left sibling, from memory at levels 5 and up, aligned to the sibling's size below
  logic [4:0]             base;
  logic [PATHS-1:0][31:0] read_row;

  assign base = s2_offset - 5'(6'd1 << s2_lvl) + {s2_byte, 3'd0};
  assign read_row = current[s2_ctx];

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      case (s2_lvl)
        4'd0: sbits[p] = {7'd0, read_row[p][base]};
        4'd1: sbits[p] = {6'd0, read_row[p][2 * base[4:1] +: 2]};
        4'd2: sbits[p] = {4'd0, read_row[p][4 * base[4:2] +: 4]};
        4'd3: sbits[p] = read_row[p][8 * base[4:3] +: 8];
        4'd4: sbits[p] = read_row[p][8 * base[4:3] +: 8];
        default: sbits[p] = lane[p][8 * s2_byte +: 8];
      endcase
    end
  end

  // leaf update of the current chunk
  logic                    comb_we;
  logic                    chunk_we;
  logic                    chunk_end;
  logic [PATHS-1:0][31:0]  next_chunk;

  assign chunk_end = (upd_leaf[4:0] == 5'd31);
  assign comb_we = s4_valid & (s4_kind == OP_COMB2);
  assign chunk_we = upd_valid & chunk_end;

  // survivor copies, the updated context first and then each survivor's parent
  logic [PATHS-1:0][31:0]             chunk_row;
  logic [PATHS-1:0][CHUNKS-1:0][2:0]  cptr_row;
  logic [PATHS-1:0][CHUNKS-1:0][2:0]  cptr_copy;

  assign chunk_row = current[upd_ctx];
  assign cptr_row = cptr[upd_ctx];

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      next_chunk[p] = chunk_row[upd_parent[p]];
      next_chunk[p][upd_leaf[4:0]] = upd_dec[p];
      next_chunk[p] = cascade(next_chunk[p], upd_leaf[4:0]);
      cptr_copy[p] = cptr_row[upd_parent[p]];
    end
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_ctx
    logic                   leaf_here;
    logic                   comb_here;
    logic                   chunk_clk;
    logic [PATHS-1:0][31:0] current_q;

    assign leaf_here = upd_valid & (upd_ctx == 2'(c));
    assign comb_here = comb_we & (s4_ctx == 2'(c));

    clock_gate u_gate_chunk (
      .clk         (clk),
      .enable      (leaf_here),
      .test_enable (scan_en),
      .gclk        (chunk_clk)
    );

    always_ff @(posedge chunk_clk) begin
      if (leaf_here) begin
        current_q <= next_chunk;
      end
    end

    assign current[c] = current_q;

    // chunk pointers follow the survivors, a written chunk lies in each path's own slot
    for (genvar q = 0; q < CHUNKS; q++) begin : g_chunk
      logic                  own;
      logic                  copy;
      logic                  cptr_clk;
      logic [PATHS-1:0][2:0] chunk_q;

      assign own = (comb_here & (s4_wchunk == 4'(q))) | (leaf_here & chunk_end & (upd_leaf[8:5] == 4'(q)));
      assign copy = leaf_here & upd_info;

      clock_gate u_gate_cptr (
        .clk         (clk),
        .enable      (own | copy),
        .test_enable (scan_en),
        .gclk        (cptr_clk)
      );

      always_ff @(posedge cptr_clk) begin
        for (int p = 0; p < PATHS; p++) begin
          if (own) begin
            chunk_q[p] <= 3'(p);
          end else if (copy) begin
            chunk_q[p] <= cptr_copy[p][q];
          end
        end
      end

      for (genvar p = 0; p < PATHS; p++) begin : g_path
        assign cptr[c][p][q] = chunk_q[p];
      end
    end
  end

  // memory port, reads at issue, combines at stage 4, chunks at the leaf update
  logic         mem_ce;
  logic         mem_we;
  logic [5:0]   mem_addr;
  logic [255:0] mem_wdata;

  assign mem_we = comb_we | chunk_we;
  assign mem_ce = psum_ren | mem_we;

  always_comb begin
    if (psum_ren) begin
      mem_addr = {iss_ctx, psum_chunk};
    end else if (comb_we) begin
      mem_addr = {s4_ctx, s4_wchunk};
    end else begin
      mem_addr = {upd_ctx, upd_leaf[8:5]};
    end
  end

  assign mem_wdata = comb_we ? combined : next_chunk;

  sram_psum u_psum (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (mem_rdata)
  );

  // assertions hold from the first reset on, because gate simulation starts from random register values
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  one_port_use : assert property (@(posedge clk) disable iff (reset || !checks_armed) {1'b0, psum_ren} + {1'b0, comb_we} + {1'b0, chunk_we} <= 2'd1);

endmodule
