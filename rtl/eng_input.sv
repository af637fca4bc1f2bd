module eng_input
  import pdec_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  input  logic                                 cin_valid,
  input  logic                                 cin_cfg,
  input  logic                                 cin_error,
  input  logic [1:0]                           cin_ctx,
  input  logic [47:0]                          cin_llr,
  input  logic [7:0]                           cin_frozen,
  input  logic [7:0]                           cin_tag,
  input  logic                                 cin_last,

  input  logic                                 chan_ren,
  input  logic [1:0][6:0]                      chan_raddr,
  output logic [1:0][63:0]                     chan_rdata,

  output logic                                 load_valid,
  output logic [1:0]                           load_ctx,
  output logic                                 load_malformed,
  output logic [CONTEXTS-1:0][1:0]             ctx_n_code,
  output logic [CONTEXTS-1:0][7:0]             ctx_k,
  output logic [CONTEXTS-1:0][7:0]             ctx_tag,
  output logic [CONTEXTS-1:0]                  ctx_table,

  output logic [1:0][RNTI_ENTRIES-1:0][15:0]   cfg_rnti,
  output logic [1:0][RNTI_ENTRIES-1:0]         cfg_enable,
  output logic [1:0]                           cfg_et
);

  // pin registers
  logic        beat_valid;
  logic        beat_cfg;
  logic        beat_error;
  logic [1:0]  beat_ctx;
  logic [47:0] beat_llr;
  logic [7:0]  beat_frozen;
  logic [7:0]  beat_tag;
  logic        beat_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= cin_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_cfg <= cin_cfg;
    beat_error <= cin_error;
    beat_ctx <= cin_ctx;
    beat_llr <= cin_llr;
    beat_frozen <= cin_frozen;
    beat_tag <= cin_tag;
    beat_last <= cin_last;
  end

  // packet framing, the type comes from the first beat
  logic       in_packet;
  logic       packet_cfg;
  logic [1:0] packet_ctx;
  logic [6:0] beat_count;
  logic [9:0] k_count;

  logic       first;
  logic       is_cfg;
  logic [1:0] ctx;
  logic [6:0] index;
  logic       stored;
  logic [3:0] info_flags;
  logic [9:0] k_next;

  assign first = ~in_packet;
  assign is_cfg = first ? beat_cfg : packet_cfg;
  assign ctx = first ? beat_ctx : packet_ctx;
  assign index = first ? 7'd0 : beat_count;
  assign stored = ~index[6];

  always_comb begin
    info_flags = 4'd0;
    for (int b = 0; b < 8; b++) begin
      info_flags = info_flags + {3'd0, ~beat_frozen[b]};
    end
  end

  assign k_next = (first ? 10'd0 : k_count) + (stored ? {6'd0, info_flags} : 10'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      in_packet <= 1'b0;
      beat_count <= 7'd0;
      k_count <= 10'd0;
    end else if (beat_valid) begin
      in_packet <= ~beat_last;
      beat_count <= (index == 7'd127) ? index : index + 7'd1;
      k_count <= k_next;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && first) begin
      packet_cfg <= beat_cfg;
      packet_ctx <= beat_ctx;
    end
  end

  // channel buffer write
  logic        chan_wen;
  logic        chan_file;
  logic [6:0]  chan_waddr;
  logic [63:0] chan_wdata;

  assign chan_wen = beat_valid & ~is_cfg & stored;
  assign chan_file = index[3] ^ index[4] ^ index[5];
  assign chan_waddr = {ctx, index[4:0]};
  assign chan_wdata = {8'd0, beat_frozen, beat_llr};

  sram_chan u_chan_0 (
    .clk   (clk),
    .wen   (chan_wen & ~chan_file),
    .waddr (chan_waddr),
    .wdata (chan_wdata),
    .ren   (chan_ren),
    .raddr (chan_raddr[0]),
    .rdata (chan_rdata[0])
  );

  sram_chan u_chan_1 (
    .clk   (clk),
    .wen   (chan_wen & chan_file),
    .waddr (chan_waddr),
    .wdata (chan_wdata),
    .ren   (chan_ren),
    .raddr (chan_raddr[1]),
    .rdata (chan_rdata[1])
  );

  // candidate bookkeeping
  logic       in_force;
  logic       cand_first;
  logic       cand_last;
  logic       size_ok;
  logic       k_ok;
  logic [1:0] n_code;

  assign cand_first = beat_valid & first & ~beat_cfg;
  assign cand_last = beat_valid & ~is_cfg & beat_last;
  assign size_ok = (index == 7'd15) | (index == 7'd31) | (index == 7'd63);
  assign k_ok = (k_next >= 10'(K_MIN)) & (k_next <= 10'(K_MAX));
  assign n_code = (index == 7'd15) ? N_CODE_128 : (index == 7'd31) ? N_CODE_256 : N_CODE_512;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (cand_first && ctx == 2'(c)) begin
        ctx_tag[c] <= beat_tag;
        ctx_table[c] <= in_force;
      end
      if (cand_last && ctx == 2'(c)) begin
        ctx_n_code[c] <= n_code;
        ctx_k[c] <= k_next[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= cand_last;
    end
  end

  always_ff @(posedge clk) begin
    load_ctx <= ctx;
    load_malformed <= beat_error | ~size_ok | ~k_ok;
  end

  // configuration tables, the spare one takes a copy on the first beat
  logic                                 cfg_beat;
  logic                                 spare;
  logic [RNTI_ENTRIES-1:0][15:0]        edit_rnti;
  logic [RNTI_ENTRIES-1:0]              edit_enable;
  logic                                 edit_et;
  logic [3:0]                           cfg_addr;

  assign cfg_beat = beat_valid & is_cfg;
  assign spare = ~in_force;
  assign cfg_addr = beat_llr[3:0];

  always_comb begin
    edit_rnti = first ? cfg_rnti[in_force] : cfg_rnti[spare];
    edit_enable = first ? cfg_enable[in_force] : cfg_enable[spare];
    edit_et = first ? cfg_et[in_force] : cfg_et[spare];
    if (cfg_addr < 4'd8) begin
      edit_rnti[cfg_addr[2:0]] = beat_llr[19:4];
      edit_enable[cfg_addr[2:0]] = beat_llr[20];
    end
    if (cfg_addr == CFG_ADDR_ET) begin
      edit_et = beat_llr[4];
    end
  end

  for (genvar t = 0; t < 2; t++) begin : g_table
    logic                          table_clk;
    logic [RNTI_ENTRIES-1:0][15:0] rnti_q;
    logic [RNTI_ENTRIES-1:0]       enable_q;
    logic                          et_q;

    logic table_write;

    assign table_write = cfg_beat & (spare == 1'(t));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (table_write | reset),
      .test_enable (scan_en),
      .gclk        (table_clk)
    );

    always_ff @(posedge table_clk) begin
      if (reset) begin
        rnti_q <= '0;
        enable_q <= '0;
        et_q <= 1'b0;
      end else if (table_write) begin
        rnti_q <= edit_rnti;
        enable_q <= edit_enable;
        et_q <= edit_et;
      end
    end

    assign cfg_rnti[t] = rnti_q;
    assign cfg_enable[t] = enable_q;
    assign cfg_et[t] = et_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_force <= 1'b0;
    end else if (cfg_beat && beat_last && !beat_error) begin
      in_force <= spare;
    end
  end

endmodule
