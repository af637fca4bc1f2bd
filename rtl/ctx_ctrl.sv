module ctx_ctrl
  import pdec_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,

  input  logic                          load_valid,
  input  logic [1:0]                    load_ctx,
  input  logic                          load_malformed,
  input  logic [CONTEXTS-1:0][1:0]      ctx_n_code,

  input  logic [1:0][63:0]              chan_rdata,
  input  logic [CONTEXTS-1:0]           t_valid,
  input  logic [CONTEXTS-1:0]           et_stop,
  input  logic                          credit_valid,
  input  logic [1:0]                    credit_ctx,

  output logic [2:0]                    iss_kind,
  output logic [1:0]                    iss_ctx,
  output logic [3:0]                    iss_lvl,
  output logic                          iss_info,

  output logic                          bank_ren,
  output logic [7:0]                    bank_raddr,
  output logic                          chan_ren,
  output logic [1:0][6:0]               chan_raddr,
  output logic                          psum_ren,
  output logic [3:0]                    psum_chunk,
  output logic [3:0]                    psum_wchunk,

  output logic                          s2_valid,
  output logic [2:0]                    s2_kind,
  output logic [1:0]                    s2_ctx,
  output logic [3:0]                    s2_lvl,
  output logic [1:0]                    s2_byte,
  output logic [4:0]                    s2_offset,
  output logic                          s2_swap,
  output logic                          s3_fg,
  output logic                          s4_valid,
  output logic [2:0]                    s4_kind,
  output logic [1:0]                    s4_ctx,
  output logic [3:0]                    s4_lvl,
  output logic [4:0]                    s4_word,
  output logic [8:0]                    s4_leaf,
  output logic                          s4_frozen,

  output logic                          fin_valid,
  output logic [1:0]                    fin_ctx,
  output logic                          fin_malformed
);

  localparam logic [1:0] ST_IDLE = 2'd0;
  localparam logic [1:0] ST_RUN = 2'd1;
  localparam logic [1:0] ST_FIN = 2'd2;
  localparam logic [1:0] ST_DONE = 2'd3;

  localparam int BANK_LEAD = 5;
  localparam int PSUM_LEAD = 7;

  function automatic logic [5:0] level_offset(input logic [3:0] level);
    level_offset = 6'(7'd64 - (7'd1 << (level - 4'd2)));
  endfunction

  function automatic logic [3:0] trailing_zeros(input logic [8:0] value);
    trailing_zeros = 4'd9;
    for (int b = 8; b >= 0; b--) begin
      if (value[b]) begin
        trailing_zeros = 4'(b);
      end
    end
  endfunction

  // context state
  logic [CONTEXTS-1:0][1:0]          state;
  logic [CONTEXTS-1:0]               malformed;
  logic [CONTEXTS-1:0][8:0]          leaf;
  logic [CONTEXTS-1:0][3:0]          lvl;
  logic [CONTEXTS-1:0][4:0]          word;
  logic [CONTEXTS-1:0]               half;
  logic [CONTEXTS-1:0]               comb;
  logic [CONTEXTS-1:0][3:0]          comb_lvl;
  logic [CONTEXTS-1:0][2:0]          comb_pair;
  logic [CONTEXTS-1:0][2:0]          wait_count;
  logic [CONTEXTS-1:0][7:0]          frozen_flags;
  logic [1:0]                        priority_ctx;

  // port reservations, bit d is the cycle d from now
  logic [BANK_LEAD-1:0]              bank_busy;
  logic [PSUM_LEAD-1:0]              psum_busy;
  logic [PSUM_LEAD-1:0]              upd_busy;
  logic                              pair_lock;
  logic [1:0]                        pair_ctx;

  // next operation of every context
  logic [CONTEXTS-1:0][2:0]          op_kind;
  logic [CONTEXTS-1:0]               op_fg;
  logic [CONTEXTS-1:0]               op_info;
  logic [CONTEXTS-1:0][7:0]          op_bank_addr;
  logic [CONTEXTS-1:0]               op_bank_ren;
  logic [CONTEXTS-1:0][1:0][6:0]     op_chan_addr;
  logic [CONTEXTS-1:0]               op_chan_ren;
  logic [CONTEXTS-1:0]               op_swap;
  logic [CONTEXTS-1:0]               op_psum_ren;
  logic [CONTEXTS-1:0][3:0]          op_psum_chunk;
  logic [CONTEXTS-1:0][3:0]          op_psum_wchunk;
  logic [CONTEXTS-1:0][BANK_LEAD-1:0] op_bank_need;
  logic [CONTEXTS-1:0][PSUM_LEAD-1:0] op_psum_need;
  logic [CONTEXTS-1:0][PSUM_LEAD-1:0] op_upd_need;
  logic [CONTEXTS-1:0]               op_request;
  logic [CONTEXTS-1:0]               fin_request;
  logic [CONTEXTS-1:0]               root_files_differ;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_op
    logic [3:0] top_lvl;
    logic [8:0] last_leaf;
    logic [5:0] root_words;
    logic [4:0] bank_words;
    logic [5:0] beat_a;
    logic [5:0] beat_b;
    logic [5:0] beat_q;
    logic       file_a;
    logic       file_b;
    logic       file_q;
    logic [3:0] sibling_chunk;
    logic [3:0] node_chunk;
    logic [3:0] pair_left;
    logic       chunk_end;
    logic       ports_free;
    logic [15:0] leaf_wide;

    assign top_lvl = 4'd6 + {2'd0, ctx_n_code[c]};
    assign last_leaf = (ctx_n_code[c] == N_CODE_128) ? 9'd127 : (ctx_n_code[c] == N_CODE_256) ? 9'd255 : 9'd511;
    assign root_words = (ctx_n_code[c] == N_CODE_128) ? 6'd8 : (ctx_n_code[c] == N_CODE_256) ? 6'd16 : 6'd32;
    assign bank_words = 5'(5'd1 << (lvl[c] - 4'd3));

    always_comb begin
      if (comb[c]) begin
        op_kind[c] = half[c] ? OP_COMB2 : OP_COMB1;
      end else if (lvl[c] == top_lvl) begin
        op_kind[c] = OP_ROOT;
      end else if (lvl[c] >= 4'd3) begin
        op_kind[c] = half[c] ? OP_BANK2 : OP_BANK1;
      end else if (lvl[c] == 4'd2) begin
        op_kind[c] = OP_LEAF2;
      end else if (lvl[c] == 4'd1) begin
        op_kind[c] = OP_LEAF1;
      end else begin
        op_kind[c] = OP_DECIDE;
      end
    end

    // g for a right child, whose bit at its own level is set
    assign leaf_wide = {7'd0, leaf[c]};
    assign op_fg[c] = leaf_wide[lvl[c]];
    assign op_info[c] = (op_kind[c] == OP_DECIDE) & ~frozen_flags[c][leaf[c][2:0]];
    assign chunk_end = (leaf[c][4:0] == 5'd31);

    // channel beats j and j + N/16, or the frozen flags of node q
    assign beat_a = {1'b0, word[c]};
    assign beat_b = beat_a + root_words;
    assign beat_q = leaf[c][8:3];
    assign file_a = beat_a[3] ^ beat_a[4] ^ beat_a[5];
    assign file_b = beat_b[3] ^ beat_b[4] ^ beat_b[5];
    assign file_q = beat_q[3] ^ beat_q[4] ^ beat_q[5];
    assign root_files_differ[c] = file_a != file_b;

    always_comb begin
      op_chan_addr[c] = '0;
      op_swap[c] = file_a;
      if (op_kind[c] == OP_ROOT) begin
        op_chan_addr[c][file_a] = {2'(c), beat_a[4:0]};
        op_chan_addr[c][file_b] = {2'(c), beat_b[4:0]};
      end else begin
        op_chan_addr[c][file_q] = {2'(c), beat_q[4:0]};
        op_swap[c] = file_q;
      end
    end

    assign op_chan_ren[c] = (op_kind[c] == OP_ROOT) | ((op_kind[c] == OP_LEAF2) & ~op_fg[c]);

    // parent level words j and j + half
    always_comb begin
      if (op_kind[c] == OP_LEAF2) begin
        op_bank_addr[c] = {2'(c), level_offset(4'd3)};
      end else if (op_kind[c] == OP_BANK2) begin
        op_bank_addr[c] = {2'(c), level_offset(lvl[c] + 4'd1) + {1'b0, word[c]} + {1'b0, bank_words}};
      end else begin
        op_bank_addr[c] = {2'(c), level_offset(lvl[c] + 4'd1) + {1'b0, word[c]}};
      end
    end

    assign op_bank_ren[c] = (op_kind[c] == OP_BANK1) | (op_kind[c] == OP_BANK2) | (op_kind[c] == OP_LEAF2);

    // partial-sum chunks of the left sibling, or of a combine pair
    assign sibling_chunk = (leaf[c][8:5] & ~(4'd1 << (lvl[c] - 4'd5))) | {1'b0, word[c][4:2]};
    assign node_chunk = leaf[c][8:5] & ~4'((5'd1 << (comb_lvl[c] - 4'd5)) - 5'd1);
    assign pair_left = node_chunk | {1'b0, comb_pair[c]};

    always_comb begin
      op_psum_chunk[c] = sibling_chunk;
      if (op_kind[c] == OP_COMB1) begin
        op_psum_chunk[c] = pair_left;
      end else if (op_kind[c] == OP_COMB2) begin
        op_psum_chunk[c] = pair_left | 4'(4'd1 << (comb_lvl[c] - 4'd6));
      end
    end

    assign op_psum_wchunk[c] = pair_left;
    assign op_psum_ren[c] = ((op_kind[c] == OP_ROOT) & op_fg[c])
                          | ((op_kind[c] == OP_BANK2) & op_fg[c] & (lvl[c] >= 4'd5))
                          | (op_kind[c] == OP_COMB1)
                          | (op_kind[c] == OP_COMB2);

    // memory slots that the operation takes, counted from its issue
    always_comb begin
      op_bank_need[c] = '0;
      op_psum_need[c] = '0;
      op_upd_need[c] = '0;
      case (op_kind[c])
        OP_ROOT: begin
          op_bank_need[c][3] = 1'b1;
          op_psum_need[c][0] = op_fg[c];
        end
        OP_BANK1: begin
          op_bank_need[c][0] = 1'b1;
          op_bank_need[c][1] = 1'b1;
          op_bank_need[c][4] = 1'b1;
          op_psum_need[c][1] = op_fg[c] & (lvl[c] >= 4'd5);
        end
        OP_LEAF2: begin
          op_bank_need[c][0] = 1'b1;
        end
        OP_DECIDE: begin
          if (op_info[c]) begin
            op_upd_need[c][6] = 1'b1;
            op_psum_need[c][6] = chunk_end;
          end else begin
            op_upd_need[c][3] = 1'b1;
            op_psum_need[c][3] = chunk_end;
          end
        end
        OP_COMB1: begin
          op_psum_need[c][0] = 1'b1;
          op_psum_need[c][1] = 1'b1;
          op_psum_need[c][4] = 1'b1;
        end
        default: begin
        end
      endcase
    end

    assign ports_free = ((op_bank_need[c] & bank_busy) == '0)
                      & ((op_psum_need[c] & psum_busy) == '0)
                      & ((op_upd_need[c] & upd_busy) == '0);

    assign op_request[c] = (state[c] == ST_RUN) & (wait_count[c] == 3'd0) & ~et_stop[c] & ports_free
                         & (~op_info[c] | t_valid[c])
                         & (op_kind[c] != OP_BANK2) & (op_kind[c] != OP_COMB2);
    assign fin_request[c] = (state[c] == ST_FIN) & (wait_count[c] == 3'd0);

    // schedule step after an issue
    logic [1:0] next_state;
    logic [8:0] next_leaf;
    logic [3:0] next_lvl;
    logic [4:0] next_word;
    logic       next_half;
    logic       next_comb;
    logic [3:0] next_comb_lvl;
    logic [2:0] next_comb_pair;
    logic [2:0] next_wait;
    logic [3:0] step_lvl;

    assign step_lvl = trailing_zeros(leaf[c] + 9'd1);

    always_comb begin
      next_state = state[c];
      next_leaf = leaf[c];
      next_lvl = lvl[c];
      next_word = word[c];
      next_half = half[c];
      next_comb = comb[c];
      next_comb_lvl = comb_lvl[c];
      next_comb_pair = comb_pair[c];
      next_wait = 3'd0;
      if (state[c] == ST_FIN) begin
        next_state = ST_DONE;
      end else begin
        case (op_kind[c])
          OP_ROOT: begin
            if ({1'b0, word[c]} == root_words - 6'd1) begin
              next_lvl = lvl[c] - 4'd1;
              next_word = 5'd0;
              next_wait = 3'd3;
            end else begin
              next_word = word[c] + 5'd1;
            end
          end
          OP_BANK1: begin
            next_half = 1'b1;
          end
          OP_BANK2: begin
            next_half = 1'b0;
            if (word[c] == bank_words - 5'd1) begin
              next_lvl = lvl[c] - 4'd1;
              next_word = 5'd0;
              next_wait = 3'd3;
            end else begin
              next_word = word[c] + 5'd1;
            end
          end
          OP_LEAF2: begin
            next_lvl = 4'd1;
            next_wait = 3'd3;
          end
          OP_LEAF1: begin
            next_lvl = 4'd0;
            next_wait = 3'd3;
          end
          OP_DECIDE: begin
            next_wait = op_info[c] ? 3'd6 : 3'd3;
            if (leaf[c] == last_leaf) begin
              next_state = ST_FIN;
            end else if (leaf[c][5:0] == 6'd63) begin
              next_comb = 1'b1;
              next_comb_lvl = 4'd6;
              next_comb_pair = 3'd0;
            end else begin
              next_leaf = leaf[c] + 9'd1;
              next_lvl = step_lvl;
              next_word = 5'd0;
            end
          end
          OP_COMB1: begin
            next_half = 1'b1;
          end
          default: begin
            next_half = 1'b0;
            if (comb_pair[c] == 3'((4'd1 << (comb_lvl[c] - 4'd6)) - 4'd1)) begin
              next_wait = 3'd3;
              next_comb_pair = 3'd0;
              if (leaf_wide[comb_lvl[c]]) begin
                next_comb_lvl = comb_lvl[c] + 4'd1;
              end else begin
                next_comb = 1'b0;
                next_leaf = leaf[c] + 9'd1;
                next_lvl = step_lvl;
                next_word = 5'd0;
              end
            end else begin
              next_comb_pair = comb_pair[c] + 3'd1;
            end
          end
        endcase
      end
    end

    // priority rotates by one context every cycle, because oldest-first starved the youngest context
    // and cost throughput. the second half of a bank word or a combine takes the slot right after its first half
    logic granted;
    logic any_ahead;

    always_comb begin
      any_ahead = 1'b0;
      for (int d = 0; d < CONTEXTS; d++) begin
        if (d != c && (op_request[d] || fin_request[d]) && (2'(d - priority_ctx) < 2'(c - priority_ctx))) begin
          any_ahead = 1'b1;
        end
      end
    end

    assign granted = pair_lock ? (pair_ctx == 2'(c)) : ((op_request[c] | fin_request[c]) & ~any_ahead);

    always_ff @(posedge clk) begin
      if (reset) begin
        state[c] <= ST_IDLE;
        malformed[c] <= 1'b0;
        leaf[c] <= 9'd0;
        lvl[c] <= 4'd0;
        word[c] <= 5'd0;
        half[c] <= 1'b0;
        comb[c] <= 1'b0;
        comb_lvl[c] <= 4'd6;
        comb_pair[c] <= 3'd0;
        wait_count[c] <= 3'd0;
      end else if (load_valid && load_ctx == 2'(c)) begin
        state[c] <= load_malformed ? ST_FIN : ST_RUN;
        malformed[c] <= load_malformed;
        leaf[c] <= 9'd0;
        lvl[c] <= top_lvl;
        word[c] <= 5'd0;
        half[c] <= 1'b0;
        comb[c] <= 1'b0;
        comb_lvl[c] <= 4'd6;
        comb_pair[c] <= 3'd0;
        wait_count[c] <= 3'd0;
      end else if (granted) begin
        state[c] <= next_state;
        leaf[c] <= next_leaf;
        lvl[c] <= next_lvl;
        word[c] <= next_word;
        half[c] <= next_half;
        comb[c] <= next_comb;
        comb_lvl[c] <= next_comb_lvl;
        comb_pair[c] <= next_comb_pair;
        wait_count[c] <= next_wait;
      end else begin
        if (wait_count[c] != 3'd0) begin
          wait_count[c] <= wait_count[c] - 3'd1;
        end
        if (state[c] == ST_RUN && wait_count[c] == 3'd0 && et_stop[c]) begin
          state[c] <= ST_FIN;
        end
        if (state[c] == ST_DONE && credit_valid && credit_ctx == 2'(c)) begin
          state[c] <= ST_IDLE;
        end
      end
    end

  end

  // issue
  logic                iss_valid;
  logic [4:0]          iss_word;
  logic [8:0]          iss_leaf;
  logic                iss_fg;
  logic [CONTEXTS-1:0] grant;
  logic [1:0]          sel;
  logic                sel_fin;
  logic                sel_valid;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_grant
    assign grant[c] = g_op[c].granted;
  end

  always_comb begin
    sel = 2'd0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (grant[c]) begin
        sel = 2'(c);
      end
    end
  end

  assign sel_valid = |grant;
  assign sel_fin = sel_valid & fin_request[sel] & ~pair_lock;

  assign iss_valid = sel_valid & ~sel_fin;
  assign iss_kind = op_kind[sel];
  assign iss_ctx = sel;
  assign iss_lvl = lvl[sel];
  assign iss_word = word[sel];
  assign iss_leaf = leaf[sel];
  assign iss_fg = op_fg[sel];
  assign iss_info = iss_valid & op_info[sel];

  assign bank_ren = iss_valid & op_bank_ren[sel];
  assign bank_raddr = op_bank_addr[sel];
  assign chan_ren = iss_valid & op_chan_ren[sel];
  assign chan_raddr = op_chan_addr[sel];
  assign psum_ren = iss_valid & op_psum_ren[sel];
  assign psum_chunk = op_psum_chunk[sel];
  assign psum_wchunk = op_psum_wchunk[sel];

  assign fin_valid = sel_fin;
  assign fin_ctx = sel;
  assign fin_malformed = malformed[sel];

  // reservations move one slot per cycle
  logic [BANK_LEAD-1:0] bank_taken;
  logic [PSUM_LEAD-1:0] psum_taken;
  logic [PSUM_LEAD-1:0] upd_taken;

  assign bank_taken = bank_busy | ((iss_valid & ~pair_lock) ? op_bank_need[sel] : '0);
  assign psum_taken = psum_busy | ((iss_valid & ~pair_lock) ? op_psum_need[sel] : '0);
  assign upd_taken = upd_busy | ((iss_valid & ~pair_lock) ? op_upd_need[sel] : '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_busy <= '0;
      psum_busy <= '0;
      upd_busy <= '0;
      pair_lock <= 1'b0;
      pair_ctx <= 2'd0;
      priority_ctx <= 2'd0;
    end else begin
      priority_ctx <= priority_ctx + 2'd1;
      bank_busy <= bank_taken >> 1;
      psum_busy <= psum_taken >> 1;
      upd_busy <= upd_taken >> 1;
      pair_lock <= iss_valid & ((iss_kind == OP_BANK1) | (iss_kind == OP_COMB1));
      pair_ctx <= sel;
    end
  end

  // operation pipeline
  logic       s2_fg;
  logic [4:0] s2_word;
  logic [8:0] s2_leaf;
  logic       s3_valid;
  logic [2:0] s3_kind;
  logic [1:0] s3_ctx;
  logic [3:0] s3_lvl;
  logic [4:0] s3_word;
  logic [8:0] s3_leaf;
  logic       s3_frozen;
  logic       s2_frozen;

  // frozen flags of the current level-3 node
  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (s2_valid && s2_kind == OP_LEAF2 && !s2_fg && s2_ctx == 2'(c)) begin
        frozen_flags[c] <= chan_rdata[s2_swap][55:48];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s2_valid <= iss_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_kind <= iss_kind;
    s2_ctx <= iss_ctx;
    s2_lvl <= iss_lvl;
    s2_word <= iss_word;
    s2_leaf <= iss_leaf;
    s2_fg <= iss_fg;
    s2_swap <= op_swap[sel];
    s2_frozen <= ~op_info[sel];
    s3_kind <= s2_kind;
    s3_ctx <= s2_ctx;
    s3_lvl <= s2_lvl;
    s3_word <= s2_word;
    s3_leaf <= s2_leaf;
    s3_fg <= s2_fg;
    s3_frozen <= s2_frozen;
    s4_kind <= s3_kind;
    s4_ctx <= s3_ctx;
    s4_lvl <= s3_lvl;
    s4_word <= s3_word;
    s4_leaf <= s3_leaf;
    s4_frozen <= s3_frozen;
  end

  assign s2_byte = s2_word[1:0];
  assign s2_offset = s2_leaf[4:0];

  // assertions hold from the first reset on, because gate simulation starts from random register values
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  // checks
  one_grant : assert property (@(posedge clk) disable iff (reset || !checks_armed) (grant & (grant - 4'd1)) == 4'd0);
  root_reads_both_files : assert property (@(posedge clk) disable iff (reset || !checks_armed) !(iss_valid && iss_kind == OP_ROOT) || root_files_differ[sel]);
  second_half_issues : assert property (@(posedge clk) disable iff (reset || !checks_armed) !(pair_lock && !iss_valid));

  // decision loop of seven stages: an information decision keeps its context out of issue for six
  // cycles and lets it issue again in the seventh
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_loop_check
    info_loop_waits : assert property (@(posedge clk) disable iff (reset || !checks_armed) grant[c] |-> !($past(grant[c] && iss_info, 1) || $past(grant[c] && iss_info, 2) || $past(grant[c] && iss_info, 3) || $past(grant[c] && iss_info, 4) || $past(grant[c] && iss_info, 5) || $past(grant[c] && iss_info, 6)));
    info_loop_ready : assert property (@(posedge clk) disable iff (reset || !checks_armed) $past(grant[c] && iss_info, 7) |-> (wait_count[c] == 3'd0));
  end

endmodule
