module surv_tb
  import pdec_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,

  input  logic                                 load_valid,
  input  logic [1:0]                           load_ctx,
  input  logic                                 fin_valid,
  input  logic [1:0]                           fin_ctx,
  input  logic                                 fin_malformed,

  input  logic                                 info_valid,
  input  logic [1:0]                           info_ctx,
  input  logic [PATHS-1:0][2:0]                info_parent,
  input  logic [PATHS-1:0]                     info_dec,

  input  logic [CONTEXTS-1:0][1:0]             ctx_n_code,
  input  logic [CONTEXTS-1:0][7:0]             ctx_k,
  input  logic [CONTEXTS-1:0][7:0]             ctx_tag,
  input  logic [CONTEXTS-1:0]                  ctx_table,
  input  logic [1:0]                           cfg_et,
  input  logic [CONTEXTS-1:0][PATHS-1:0][11:0] metric,
  input  logic [CONTEXTS-1:0][PATHS-1:0]       fail,
  input  logic [CONTEXTS-1:0][PATHS-1:0][7:0]  mask,

  input  logic                                 result_taken,
  output logic                                 result_valid,
  output logic [1:0]                           result_ctx,
  output logic [63:0]                          result_status,
  output logic [2:0][63:0]                     result_payload,
  output logic [1:0]                           result_words
);

  localparam logic [2:0] ST_IDLE = 3'd0;
  localparam logic [2:0] ST_CHOOSE = 3'd1;
  localparam logic [2:0] ST_TRACE = 3'd2;
  localparam logic [2:0] ST_DRAIN = 3'd3;
  localparam logic [2:0] ST_HAND = 3'd4;

  // survivor words, written at the leaf update
  logic [CONTEXTS-1:0][7:0] info_count;
  logic [9:0]               write_addr;
  logic [31:0]              write_data;
  logic                     write_en;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (reset) begin
        info_count[c] <= 8'd0;
      end else if (load_valid && load_ctx == 2'(c)) begin
        info_count[c] <= 8'd0;
      end else if (info_valid && info_ctx == 2'(c)) begin
        info_count[c] <= info_count[c] + 8'd1;
      end
    end
  end

  assign write_en = info_valid;
  assign write_addr = {info_ctx, 7'd0} + {1'b0, info_ctx, 6'd0} + {2'd0, info_count[info_ctx]};

  always_comb begin
    for (int r = 0; r < PATHS; r++) begin
      write_data[4 * r +: 4] = {info_parent[r], info_dec[r]};
    end
  end

  // finish queue
  logic [CONTEXTS-1:0][2:0] queue;
  logic [1:0]               queue_head;
  logic [1:0]               queue_tail;
  logic [2:0]               queue_count;
  logic                     queue_pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (fin_valid) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'd0, fin_valid} - {2'd0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (fin_valid) begin
      queue[queue_tail] <= {fin_malformed, fin_ctx};
    end
  end

  // traceback
  logic [2:0]   state;
  logic [1:0]   ctx;
  logic [2:0]   scan;
  logic         found;
  logic [11:0]  best_metric;
  logic [7:0]   best_mask;
  logic [7:0]   entry;
  logic [7:0]   info_index;
  logic [7:0]   limit;
  logic [2:0]   path;
  logic         read_pending;
  logic [1:0]   read_macro;
  logic [7:0]   read_pos;
  logic [139:0] payload;
  logic [7:0]   rom_pos;
  logic         rom_used;
  logic [9:0]   read_addr;
  logic         read_blocked;
  logic         read_en;
  logic         scan_pass;
  logic [11:0]  scan_metric;
  logic         scan_lower;
  logic         scan_chosen;
  logic         queue_malformed;

  assign queue_pop = (state == ST_IDLE) & (queue_count != 3'd0);
  assign scan_pass = ~fail[ctx][scan] & (mask[ctx][scan] != 8'd0);
  assign scan_metric = metric[ctx][scan];
  assign scan_lower = scan_metric < best_metric;

  // a later path wins only with a smaller metric, so ties keep the lower number
  assign scan_chosen = scan_pass & (~found | scan_lower);

  eng_pattern_rom u_pattern (
    .entry    (entry),
    .position (rom_pos)
  );

  assign rom_used = rom_pos >= limit;
  assign read_addr = {ctx, 7'd0} + {1'b0, ctx, 6'd0} + {2'd0, info_index};
  assign read_blocked = write_en & (write_addr[9:8] == read_addr[9:8]);
  assign read_en = (state == ST_TRACE) & rom_used & ~read_blocked;

  logic [2:0][31:0] surv_rdata;
  logic [31:0]      read_word;
  logic [3:0]       nibble;

  assign read_word = (read_macro == 2'd0) ? surv_rdata[0] : (read_macro == 2'd1) ? surv_rdata[1] : surv_rdata[2];
  assign nibble = read_word[4 * path +: 4];

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= ST_IDLE;
      read_pending <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      read_pending <= read_en;
      case (state)
        ST_IDLE: begin
          if (queue_count != 3'd0) begin
            state <= queue[queue_head][2] ? ST_HAND : ST_CHOOSE;
            result_valid <= queue[queue_head][2];
          end
        end
        ST_CHOOSE: begin
          if (scan == 3'd7) begin
            state <= (found | scan_pass) ? ST_TRACE : ST_HAND;
            result_valid <= ~(found | scan_pass);
          end
        end
        ST_TRACE: begin
          if ((read_en && info_index == 8'd0) || (entry == 8'd0 && !rom_used)) begin
            state <= ST_DRAIN;
          end
        end
        ST_DRAIN: begin
          state <= ST_HAND;
          result_valid <= 1'b1;
        end
        default: begin
          if (result_taken) begin
            state <= ST_IDLE;
            result_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      ST_IDLE: begin
        ctx <= queue[queue_head][1:0];
        scan <= 3'd0;
        found <= 1'b0;
        best_metric <= 12'd0;
        best_mask <= 8'd0;
      end
      ST_CHOOSE: begin
        scan <= scan + 3'd1;
        if (scan_chosen) begin
          found <= 1'b1;
          path <= scan;
          best_mask <= mask[ctx][scan];
        end
        // until a path passes, the metric follows the least one of all paths, which a candidate that
        // fails the CRC reports
        if (scan_chosen || (!found && !scan_pass && (scan == 3'd0 || scan_lower))) begin
          best_metric <= scan_metric;
        end
        entry <= 8'(PATTERN_LEN - 1);
        info_index <= ctx_k[ctx] - 8'd1;
        limit <= 8'(K_MAX) - ctx_k[ctx];
        payload <= '0;
      end
      default: begin
      end
    endcase
    if (state == ST_TRACE && (read_en || !rom_used)) begin
      entry <= entry - 8'd1;
    end
    if (read_en) begin
      info_index <= info_index - 8'd1;
      read_macro <= read_addr[9:8];
      read_pos <= rom_pos;
    end
    if (read_pending) begin
      path <= nibble[3:1];
      if (read_pos < 8'(CRC_BIT_FIRST)) begin
        payload[read_pos - limit] <= nibble[0];
      end
    end
  end

  // result status and payload
  logic [7:0] k_size;
  logic       crc_ok;
  logic [2:0] lowest_entry;
  logic [1:0] words;
  logic       early_term;

  assign k_size = ctx_k[ctx];
  assign crc_ok = found & ~queue_malformed;
  assign early_term = ~queue_malformed & cfg_et[ctx_table[ctx]] & (&fail[ctx]);

  always_comb begin
    lowest_entry = 3'd0;
    for (int e = RNTI_ENTRIES - 1; e >= 0; e--) begin
      if (best_mask[e]) begin
        lowest_entry = 3'(e);
      end
    end
  end

  assign words = (k_size <= 8'd88) ? 2'd1 : (k_size <= 8'd152) ? 2'd2 : 2'd3;

  always_ff @(posedge clk) begin
    if (state == ST_IDLE) begin
      queue_malformed <= queue[queue_head][2];
    end
  end

  always_comb begin
    result_status = '0;
    result_status[RES_TAG_LSB +: 8] = ctx_tag[ctx];
    result_status[RES_MALFORMED_BIT] = queue_malformed;
    if (queue_malformed) begin
      result_status[RES_N_LSB +: 2] = N_CODE_NONE;
    end else begin
      result_status[RES_N_LSB +: 2] = ctx_n_code[ctx];
      result_status[RES_K_LSB +: 8] = k_size;
      result_status[RES_ET_BIT] = early_term;
      result_status[RES_PM_LSB +: 12] = best_metric;
      if (crc_ok) begin
        result_status[RES_CRC_OK_BIT] = 1'b1;
        result_status[RES_ENTRY_LSB +: 3] = lowest_entry;
        result_status[RES_WORDS_LSB +: 2] = words;
      end
    end
  end

  assign result_ctx = ctx;
  assign result_payload = {52'd0, payload};
  assign result_words = result_status[RES_WORDS_LSB +: 2];

  // survivor memory, the leaf update wins the port
  logic [2:0] macro_ce;
  logic [7:0] macro_addr [3];

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      macro_ce[m] = (write_en & (write_addr[9:8] == 2'(m))) | (read_en & (read_addr[9:8] == 2'(m)));
      macro_addr[m] = (write_en & (write_addr[9:8] == 2'(m))) ? write_addr[7:0] : read_addr[7:0];
    end
  end

  sram_surv u_surv_0 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (write_en & (write_addr[9:8] == 2'd0)),
    .addr  (macro_addr[0]),
    .wdata (write_data),
    .rdata (surv_rdata[0])
  );

  sram_surv u_surv_1 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (write_en & (write_addr[9:8] == 2'd1)),
    .addr  (macro_addr[1]),
    .wdata (write_data),
    .rdata (surv_rdata[1])
  );

  sram_surv u_surv_2 (
    .clk   (clk),
    .ce    (macro_ce[2]),
    .we    (write_en & (write_addr[9:8] == 2'd2)),
    .addr  (macro_addr[2]),
    .wdata (write_data),
    .rdata (surv_rdata[2])
  );

  // assertions hold from the first reset on, because gate simulation starts from random register values
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  queue_room : assert property (@(posedge clk) disable iff (reset || !checks_armed) !(fin_valid && queue_count == 3'd4));

endmodule
