module ptr_xbar
  import pdec_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic [2:0]                    iss_kind,
  input  logic [1:0]                    iss_ctx,
  input  logic [3:0]                    iss_lvl,
  input  logic                          bank_ren,
  input  logic [7:0]                    bank_raddr,

  input  logic                          s4_valid,
  input  logic [2:0]                    s4_kind,
  input  logic [1:0]                    s4_ctx,
  input  logic [3:0]                    s4_lvl,
  input  logic [4:0]                    s4_word,
  input  logic [PATHS-1:0][63:0]        wdata,

  input  logic                          info_valid,
  input  logic [1:0]                    info_ctx,
  input  logic [PATHS-1:0][2:0]         info_parent,

  output logic [PATHS-1:0][63:0]        xbar_data
);

  localparam int LEVELS = 6;

  function automatic logic [5:0] level_offset(input logic [3:0] level);
    level_offset = 6'(7'd64 - (7'd1 << (level - 4'd2)));
  endfunction

  // llr pointers, entry l for bank level l + 3
  logic [CONTEXTS-1:0][PATHS-1:0][LEVELS-1:0][2:0] ptr;
  logic [PATHS-1:0][2:0]                           s2_ptr;
  logic [3:0]                                      read_lvl;
  logic                                            bank_we;
  logic                                            bank_ce;
  logic [7:0]                                      bank_addr;
  logic [PATHS-1:0][63:0]                          bank_rdata;

  assign read_lvl = (iss_kind == OP_LEAF2) ? 4'd3 : iss_lvl + 4'd1;

  logic [PATHS-1:0][7:0][2:0] read_row;

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      read_row[p] = {6'd0, ptr[iss_ctx][p]};
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PATHS; p++) begin
      s2_ptr[p] <= read_row[p][3'(read_lvl - 4'd3)];
    end
  end

  // survivor rows, the updated context first and then each survivor's parent
  logic [PATHS-1:0][LEVELS-1:0][2:0] row;
  logic [PATHS-1:0][LEVELS-1:0][2:0] copy;

  assign row = ptr[info_ctx];

  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      copy[p] = row[info_parent[p]];
    end
  end

  // a written level now lies in each path's own bank
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_ptr
    for (genvar l = 0; l < LEVELS; l++) begin : g_level
      logic                  level_write;
      logic                  row_copy;
      logic                  ptr_clk;
      logic [PATHS-1:0][2:0] level_q;

      assign level_write = bank_we & (s4_ctx == 2'(c)) & (s4_lvl == 4'(l + 3));
      assign row_copy = info_valid & (info_ctx == 2'(c));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (level_write | row_copy),
        .test_enable (scan_en),
        .gclk        (ptr_clk)
      );

      always_ff @(posedge ptr_clk) begin
        for (int p = 0; p < PATHS; p++) begin
          if (row_copy) begin
            level_q[p] <= copy[p][l];
          end else if (level_write) begin
            level_q[p] <= 3'(p);
          end
        end
      end

      for (genvar p = 0; p < PATHS; p++) begin : g_path
        assign ptr[c][p][l] = level_q[p];
      end
    end
  end

  // banks share one address, bank p holds path p
  assign bank_we = s4_valid & ((s4_kind == OP_ROOT) | (s4_kind == OP_BANK2));
  assign bank_ce = bank_ren | bank_we;
  assign bank_addr = bank_we ? {s4_ctx, level_offset(s4_lvl) + {1'b0, s4_word}} : bank_raddr;

  sram_bank u_bank_0 (
    .clk   (clk),
    .ce    (bank_ce),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (wdata[0]),
    .rdata (bank_rdata[0])
  );

  sram_bank u_bank_1 (
    .clk   (clk),
    .ce    (bank_ce),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (wdata[1]),
    .rdata (bank_rdata[1])
  );

  sram_bank u_bank_2 (
    .clk   (clk),
    .ce    (bank_ce),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (wdata[2]),
    .rdata (bank_rdata[2])
  );

  sram_bank u_bank_3 (
    .clk   (clk),
    .ce    (bank_ce),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (wdata[3]),
    .rdata (bank_rdata[3])
  );

  sram_bank u_bank_4 (
    .clk   (clk),
    .ce    (bank_ce),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (wdata[4]),
    .rdata (bank_rdata[4])
  );

  sram_bank u_bank_5 (
    .clk   (clk),
    .ce    (bank_ce),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (wdata[5]),
    .rdata (bank_rdata[5])
  );

  sram_bank u_bank_6 (
    .clk   (clk),
    .ce    (bank_ce),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (wdata[6]),
    .rdata (bank_rdata[6])
  );

  sram_bank u_bank_7 (
    .clk   (clk),
    .ce    (bank_ce),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (wdata[7]),
    .rdata (bank_rdata[7])
  );

  // crossbar
  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      xbar_data[p] = bank_rdata[s2_ptr[p]];
    end
  end

  // assertions hold from the first reset on, because gate simulation starts from random register values
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  no_read_during_write : assert property (@(posedge clk) disable iff (reset || !checks_armed) !(bank_ren && bank_we));

endmodule
