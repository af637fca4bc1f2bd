module crc_chk
  import pdec_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  input  logic                                 load_valid,
  input  logic [1:0]                           load_ctx,
  input  logic                                 load_malformed,
  input  logic [CONTEXTS-1:0][7:0]             ctx_k,
  input  logic [CONTEXTS-1:0]                  ctx_table,
  input  logic [1:0][RNTI_ENTRIES-1:0][15:0]   cfg_rnti,
  input  logic [1:0][RNTI_ENTRIES-1:0]         cfg_enable,
  input  logic [1:0]                           cfg_et,

  input  logic                                 iss_info,
  input  logic [1:0]                           iss_ctx,

  input  logic                                 info_valid,
  input  logic [1:0]                           info_ctx,
  input  logic [PATHS-1:0][2:0]                info_parent,
  input  logic [PATHS-1:0]                     info_dec,

  output logic [CONTEXTS-1:0]                  t_valid,
  output logic [CONTEXTS-1:0]                  et_stop,
  output logic [CONTEXTS-1:0][PATHS-1:0]       fail,
  output logic [CONTEXTS-1:0][PATHS-1:0][7:0]  mask
);

  logic [CONTEXTS-1:0][PATHS-1:0][23:0] syndrome;

  // interleaving pattern walk, one table lookup per cycle
  logic [CONTEXTS-1:0]       active;
  logic [CONTEXTS-1:0][7:0]  entry;
  logic [CONTEXTS-1:0][7:0]  limit;
  logic [CONTEXTS-1:0][7:0]  found_pos;
  logic [CONTEXTS-1:0][23:0] found_col;
  logic [CONTEXTS-1:0][23:0] held_col;
  logic [CONTEXTS-1:0]       held_crc;
  logic [CONTEXTS-1:0]       held_low;
  logic [CONTEXTS-1:0][4:0]  held_index;
  logic [CONTEXTS-1:0][7:0]  held_rnti;
  logic [CONTEXTS-1:0]       walk_need;
  logic [1:0]                rr;
  logic [1:0]                pick;
  logic                      lookup;
  logic [7:0]                rom_pos;
  logic [23:0]               rom_col;
  logic                      rom_used;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_need
    assign walk_need[c] = active[c] & ~t_valid[c] & (entry[c] != 8'(PATTERN_LEN));
  end

  always_comb begin
    pick = rr;
    lookup = 1'b0;
    for (int o = CONTEXTS - 1; o >= 0; o--) begin
      if (walk_need[2'(rr + 2'(o))]) begin
        pick = 2'(rr + 2'(o));
        lookup = 1'b1;
      end
    end
  end

  eng_pattern_rom u_pattern (
    .entry    (entry[pick]),
    .position (rom_pos)
  );

  eng_column_rom u_column (
    .entry  (entry[pick]),
    .column (rom_col)
  );

  assign rom_used = rom_pos >= limit[pick];

  always_ff @(posedge clk) begin
    if (reset) begin
      rr <= 2'd0;
    end else if (lookup) begin
      rr <= pick + 2'd1;
    end
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_walk
    logic start;

    assign start = load_valid & (load_ctx == 2'(c));

    // the CRC bit of the next information bit, and the RNTI bit each entry expects there
    logic       found_crc;
    logic [4:0] found_index;
    logic [7:0] found_rnti;

    assign found_crc = found_pos[c] >= 8'(CRC_BIT_FIRST);
    assign found_index = 5'(found_pos[c] - 8'(CRC_BIT_FIRST));

    always_comb begin
      for (int e = 0; e < RNTI_ENTRIES; e++) begin
        found_rnti[e] = cfg_rnti[ctx_table[c]][e][4'(5'd23 - found_index)];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        active[c] <= 1'b0;
        entry[c] <= 8'd0;
        t_valid[c] <= 1'b0;
      end else if (start) begin
        active[c] <= ~load_malformed;
        entry[c] <= 8'd0;
        t_valid[c] <= 1'b0;
      end else if (iss_info && iss_ctx == 2'(c)) begin
        entry[c] <= entry[c] + 8'd1;
        t_valid[c] <= 1'b0;
      end else if (lookup && pick == 2'(c)) begin
        if (rom_used) begin
          t_valid[c] <= 1'b1;
        end else begin
          entry[c] <= entry[c] + 8'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (start) begin
        limit[c] <= 8'(K_MAX) - ctx_k[c];
      end
      if (lookup && pick == 2'(c)) begin
        found_pos[c] <= rom_pos;
        found_col[c] <= rom_col;
      end
      if (iss_info && iss_ctx == 2'(c)) begin
        held_col[c] <= found_col[c];
        held_crc[c] <= found_crc;
        held_low[c] <= found_index < 5'd8;
        held_index[c] <= found_index;
        held_rnti[c] <= found_rnti;
      end
    end
  end

  // start syndrome from the leading ones
  logic [7:0]  start_size;
  logic [23:0] start_syndrome;

  assign start_size = ctx_k[load_ctx] - 8'(CRC_W);

  eng_c0_rom u_c0_rom (
    .payload_size (start_size),
    .syndrome     (start_syndrome)
  );

  // syndrome, entry mask and failure of each survivor
  logic [PATHS-1:0][23:0] syndrome_row;
  logic [PATHS-1:0][7:0]  mask_row;
  logic [PATHS-1:0]       fail_row;
  logic [PATHS-1:0]       bit_row;
  logic [PATHS-1:0][23:0] next_syndrome;
  logic [PATHS-1:0][7:0]  next_mask;
  logic [PATHS-1:0]       next_fail;
  logic [23:0]            upd_col;
  logic                   upd_crc;
  logic                   upd_low;
  logic [4:0]             upd_index;
  logic [7:0]             upd_rnti;

  assign syndrome_row = syndrome[info_ctx];
  assign mask_row = mask[info_ctx];
  assign fail_row = fail[info_ctx];
  assign upd_col = held_col[info_ctx];
  assign upd_crc = held_crc[info_ctx];
  assign upd_low = held_low[info_ctx];
  assign upd_index = held_index[info_ctx];
  assign upd_rnti = held_rnti[info_ctx];

  // a CRC bit's column is its own unit vector, so the new bit is the parent's bit plus the decision
  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      bit_row[p] = 1'({8'd0, syndrome_row[p]} >> upd_index);
    end
  end

  always_comb begin
    for (int r = 0; r < PATHS; r++) begin
      logic bit_value;
      next_syndrome[r] = syndrome_row[info_parent[r]] ^ (info_dec[r] ? upd_col : 24'd0);
      next_mask[r] = mask_row[info_parent[r]];
      next_fail[r] = fail_row[info_parent[r]];
      bit_value = bit_row[info_parent[r]] ^ info_dec[r];
      if (upd_crc) begin
        if (upd_low) begin
          next_fail[r] = next_fail[r] | bit_value;
        end else begin
          next_mask[r] = next_mask[r] & ~(upd_rnti ^ {RNTI_ENTRIES{bit_value}});
          next_fail[r] = next_fail[r] | (next_mask[r] == 8'd0);
        end
      end
    end
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_path
    logic                   start;
    logic                   write;
    logic                   path_clk;
    logic [PATHS-1:0][23:0] syndrome_q;
    logic [PATHS-1:0][7:0]  mask_q;
    logic [PATHS-1:0]       fail_q;

    assign start = load_valid & (load_ctx == 2'(c));
    assign write = info_valid & (info_ctx == 2'(c));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (start | write),
      .test_enable (scan_en),
      .gclk        (path_clk)
    );

    always_ff @(posedge path_clk) begin
      for (int p = 0; p < PATHS; p++) begin
        if (start) begin
          syndrome_q[p] <= start_syndrome;
          mask_q[p] <= cfg_enable[ctx_table[c]];
          fail_q[p] <= 1'b0;
        end else if (write) begin
          syndrome_q[p] <= next_syndrome[p];
          mask_q[p] <= next_mask[p];
          fail_q[p] <= next_fail[p];
        end
      end
    end

    assign syndrome[c] = syndrome_q;
    assign mask[c] = mask_q;
    assign fail[c] = fail_q;

    assign et_stop[c] = cfg_et[ctx_table[c]] & (&fail[c]);
  end

endmodule
