`timescale 1ns/1ps

module top_unit_tb;

  localparam int ENGINES = 6;
  localparam int CONTEXTS = 4;
  localparam int SLOTS = ENGINES * CONTEXTS;
  localparam int NEVER = 32'h7fff_ffff;

  // a credit seen at an engine pin frees its context for a first beat seen there this many edges later
  localparam int CREDIT_TO_DISPATCH = 4;

  // expected reset figures, in rising edges counted from the first edge that samples rst_n at its new level
  localparam int RESET_ASSERT_EDGES = 7;
  localparam int RESET_RELEASE_EDGES = 7;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [47:0] in_llr = '0;
  logic [7:0]  in_frozen = '0;
  logic [7:0]  in_tag = '0;
  logic        in_cfg = 1'b0;
  logic        in_last = 1'b0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [63:0] out_data;
  logic        out_last;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  pdec_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_llr    (in_llr),
    .in_frozen (in_frozen),
    .in_tag    (in_tag),
    .in_cfg    (in_cfg),
    .in_last   (in_last),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_last  (out_last),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #0.4715 clk = ~clk;

  typedef struct packed {
    logic [7:0][15:0] rnti;
    logic [7:0]       enabled;
    logic             early_term;
  } config_t;

  typedef struct {
    logic [47:0] llr;
    logic [7:0]  frozen;
    logic [7:0]  tag;
    logic        cfg;
    logic        last;
    int          gap;
  } beat_t;

  typedef struct {
    int          id;
    logic [47:0] llr;
    logic [7:0]  frozen;
    logic [7:0]  tag;
    logic        cfg;
    logic        last;
    logic        error;
    int          accepted;
  } bus_beat_t;

  typedef struct {
    int          id;
    logic [7:0]  tag;
    bit          malformed;
    int          beats;
    int          k;
    config_t     snapshot;
    int          engine;
    int          ctx;
  } candidate_t;

  string       test_name;
  int          errors = 0;
  int unsigned edge_count = 0;
  int          check_from_edge = 10;
  bit          monitors_on = 1'b0;

  beat_t       send_q[$];
  bus_beat_t   bus_q[$];
  candidate_t  pending[$];
  int          out_engines[$];
  int          delivered = 0;

  // driver state
  bit          driver_enable = 1'b1;
  bit          driver_open = 1'b0;
  int          gap_left = 0;
  bit          gap_loaded = 1'b0;
  int          present_after_edge = 0;

  // acceptance model
  bit          accept_open = 1'b0;
  bit          accept_cfg;
  logic [7:0]  accept_tag;
  int          accept_count;
  int          accept_k;
  bit          accept_changed;
  int          accept_id;
  int          next_id = 0;
  config_t     config_now;
  config_t     config_shadow;
  config_t     accept_snapshot;
  int          config_switches = 0;

  // candidate bus model
  bit          bus_open = 1'b0;
  int          bus_engine;
  int          bus_ctx;
  int          busy_until[SLOTS];
  bit          slot_table[SLOTS];
  bit          bus_table = 1'b0;
  int          latency_min = NEVER;
  int          latency_max = 0;
  int          first_latency_min = NEVER;
  int          hold_seen = 0;
  int          config_holds = 0;
  int          config_latency[int];
  int          queued_packets = 0;
  int          dispatched = 0;
  int          engine_of[int];
  int          ctx_of[int];

  // result port
  int          out_ready_mode = 0;
  logic [64:0] out_words[$];
  int          out_idle = 0;

  // reset bookkeeping
  int          reset_low_edge = -1;
  int          reset_high_edge = -1;
  int          reset_effect_edge = -1;
  int          measured_assert = -1;
  int          measured_release = -1;
  bit          rst_n_seen = 1'b0;
  bit          in_reset_window = 1'b0;
  int          handshakes_in_reset = 0;

  function automatic void fail(string message);
    errors++;
    $display("[%0d] ERROR %s", edge_count, message);
  endfunction

  function automatic int zeros(logic [7:0] flags);
    int count = 0;
    for (int i = 0; i < 8; i++) begin
      count += flags[i] ? 0 : 1;
    end
    return count;
  endfunction

  function automatic int words_of(logic [7:0] tag, bit malformed);
    return malformed ? 0 : 1 + (int'(tag) % 3);
  endfunction

  function automatic bit candidate_malformed(int beats, int k, bit changed);
    return changed || !(beats == 16 || beats == 32 || beats == 64) || k < 36 || k > 164;
  endfunction

  // packet builders
  function automatic void add_candidate(int beats, int k, logic [7:0] tag, int gap = 0, int inner_gap = 0,
                                        int tag_change_at = -1, int cfg_at = -1);
    int positions;
    int left;
    positions = (beats < 64 ? beats : 64) * 8;
    left = k;
    queued_packets++;
    for (int b = 0; b < beats; b++) begin
      beat_t beat;
      beat.llr = 48'({$urandom, $urandom});
      beat.frozen = '1;
      for (int i = 0; i < 8; i++) begin
        int position;
        position = b * 8 + i;
        if (position < positions && left > 0 && int'($urandom_range(positions - position - 1)) < left) begin
          beat.frozen[i] = 1'b0;
          left--;
        end
      end
      if (b >= 64) begin
        beat.frozen = 8'($urandom);
      end
      beat.tag = (b == tag_change_at) ? tag + 8'd1 : tag;
      beat.cfg = (b == cfg_at);
      beat.last = (b == beats - 1);
      beat.gap = (b == 0) ? gap : inner_gap;
      send_q.push_back(beat);
    end
  endfunction

  function automatic void add_config(int addresses[$], logic [15:0] values[$], bit enables[$], int gap = 0,
                                     int fall_at = -1, int extra = 0);
    int beats;
    beats = addresses.size() + extra;
    queued_packets++;
    for (int b = 0; b < beats; b++) begin
      beat_t beat;
      beat.llr = 48'({$urandom, $urandom});
      beat.llr[3:0] = 4'd15;
      if (b < addresses.size()) begin
        beat.llr[3:0] = 4'(addresses[b]);
        beat.llr[19:4] = values[b];
        beat.llr[20] = enables[b];
      end
      beat.frozen = 8'($urandom);
      beat.tag = 8'($urandom);
      beat.cfg = (b != fall_at);
      beat.last = (b == beats - 1);
      beat.gap = (b == 0) ? gap : 0;
      send_q.push_back(beat);
    end
  endfunction

  function automatic void add_entry_write(int entry, logic [15:0] rnti, bit enable, int gap = 0);
    int addresses[$];
    logic [15:0] values[$];
    bit enables[$];
    addresses.push_back(entry);
    values.push_back(rnti);
    enables.push_back(enable);
    add_config(addresses, values, enables, gap);
  endfunction

  // acceptance model
  function automatic void accept_beat(int edge_now);
    bus_beat_t entry;
    bit malformed;
    if (!accept_open) begin
      accept_open = 1'b1;
      accept_cfg = in_cfg;
      accept_tag = in_tag;
      accept_count = 0;
      accept_k = 0;
      accept_changed = 1'b0;
      accept_id = next_id++;
      if (accept_cfg) begin
        config_shadow = config_now;
      end else begin
        accept_snapshot = config_now;
      end
    end else if (in_cfg != accept_cfg || (!accept_cfg && in_tag != accept_tag)) begin
      accept_changed = 1'b1;
    end
    if (accept_count < 64) begin
      accept_k += zeros(in_frozen);
    end
    accept_count++;
    if (accept_cfg) begin
      if (in_llr[3:0] < 4'd8) begin
        config_shadow.rnti[in_llr[2:0]] = in_llr[19:4];
        config_shadow.enabled[in_llr[2:0]] = in_llr[20];
      end else if (in_llr[3:0] == 4'd8) begin
        config_shadow.early_term = in_llr[4];
      end
      malformed = accept_changed || accept_count > 64;
    end else begin
      malformed = candidate_malformed(accept_count, accept_k, accept_changed);
    end
    entry.id = accept_id;
    entry.llr = in_llr;
    entry.frozen = in_frozen;
    entry.tag = in_tag;
    entry.cfg = accept_cfg;
    entry.last = in_last;
    entry.error = in_last && malformed;
    entry.accepted = edge_now;
    bus_q.push_back(entry);
    if (in_last) begin
      accept_open = 1'b0;
      if (accept_cfg) begin
        if (!malformed) begin
          config_now = config_shadow;
          config_switches++;
        end
      end else begin
        candidate_t candidate;
        candidate.id = accept_id;
        candidate.tag = accept_tag;
        candidate.malformed = malformed;
        candidate.beats = accept_count;
        candidate.k = accept_k;
        candidate.snapshot = accept_snapshot;
        candidate.engine = -1;
        candidate.ctx = -1;
        pending.push_back(candidate);
      end
    end
  endfunction

  function automatic bit tag_in_flight(logic [7:0] tag);
    foreach (pending[i]) begin
      if (pending[i].tag == tag) begin
        return 1'b1;
      end
    end
    return accept_open && !accept_cfg && accept_tag == tag;
  endfunction

  // dispatch choice seen from the engine pins
  function automatic int expected_slot(int edge_now);
    int best_engine;
    int best_free;
    best_engine = -1;
    best_free = 0;
    for (int e = 0; e < ENGINES; e++) begin
      int free_count;
      free_count = 0;
      for (int c = 0; c < CONTEXTS; c++) begin
        free_count += (edge_now >= busy_until[e * CONTEXTS + c]) ? 1 : 0;
      end
      if (free_count > best_free) begin
        best_free = free_count;
        best_engine = e;
      end
    end
    if (best_engine < 0) begin
      return -1;
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      if (edge_now >= busy_until[best_engine * CONTEXTS + c]) begin
        return best_engine * CONTEXTS + c;
      end
    end
    return -1;
  endfunction

  function automatic void set_engine_of(int id, int engine, int ctx);
    engine_of[id] = engine;
    ctx_of[id] = ctx;
  endfunction

  function automatic void check_bus(int edge_now);
    bus_beat_t beat;
    logic [ENGINES-1:0] valid;
    valid = dut.cin_valid;
    if (valid == '0) begin
      return;
    end
    if (bus_q.size() == 0) begin
      fail($sformatf("beat on the candidate bus with none accepted (valid %b)", valid));
      return;
    end
    beat = bus_q.pop_front();
    for (int e = 0; e < ENGINES; e++) begin
      if (valid[e]) begin
        if (dut.cin_llr[e] != beat.llr || dut.cin_frozen[e] != beat.frozen || dut.cin_tag[e] != beat.tag ||
            dut.cin_last[e] != beat.last) begin
          fail($sformatf("bus beat of packet %0d differs from the accepted beat at engine %0d", beat.id, e));
        end
        if (dut.cin_cfg[e] != beat.cfg) begin
          fail($sformatf("bus beat of packet %0d has cin_cfg %0b, packet type %0b", beat.id, dut.cin_cfg[e], beat.cfg));
        end
        if (dut.cin_error[e] != beat.error) begin
          fail($sformatf("bus beat of packet %0d has cin_error %0b, expected %0b", beat.id, dut.cin_error[e], beat.error));
        end
      end
    end
    if (edge_now - beat.accepted < latency_min) begin
      latency_min = edge_now - beat.accepted;
    end
    if (edge_now - beat.accepted > latency_max) begin
      latency_max = edge_now - beat.accepted;
    end

    if (beat.cfg) begin
      if (valid != '1) begin
        fail($sformatf("configuration beat to engines %b only", valid));
      end
      if (!bus_open) begin
        config_latency[beat.id] = edge_now - beat.accepted;
        if (edge_now - beat.accepted > 3) begin
          config_holds++;
        end
        for (int i = 0; i < SLOTS; i++) begin
          if (edge_now < busy_until[i] && slot_table[i] != bus_table) begin
            fail($sformatf("configuration packet %0d overwrites table %0d of busy context %0d", beat.id, slot_table[i], i));
          end
        end
      end
      bus_open = !beat.last;
      if (beat.last && !beat.error) begin
        bus_table = !bus_table;
      end
      return;
    end

    if (!$onehot(valid)) begin
      fail($sformatf("candidate beat to engines %b", valid));
      return;
    end
    if (!bus_open) begin
      int slot;
      int engine;
      int ctx;
      engine = $clog2(valid);
      ctx = int'(dut.cin_ctx[engine]);
      slot = expected_slot(edge_now);
      if (slot < 0) begin
        fail($sformatf("candidate %0d dispatched with every context busy", beat.id));
      end else if (slot != engine * CONTEXTS + ctx) begin
        fail($sformatf("candidate %0d went to engine %0d context %0d, expected engine %0d context %0d",
                       beat.id, engine, ctx, slot / CONTEXTS, slot % CONTEXTS));
      end
      if (edge_now - beat.accepted > 3) begin
        hold_seen++;
      end else if (edge_now - beat.accepted < first_latency_min) begin
        first_latency_min = edge_now - beat.accepted;
      end
      bus_engine = engine;
      bus_ctx = ctx;
      busy_until[engine * CONTEXTS + bus_ctx] = NEVER;
      slot_table[engine * CONTEXTS + bus_ctx] = bus_table;
      set_engine_of(beat.id, engine, bus_ctx);
      dispatched++;
    end else if (!valid[bus_engine] || int'(dut.cin_ctx[bus_engine]) != bus_ctx) begin
      fail($sformatf("beat of candidate %0d left its context", beat.id));
    end
    bus_open = !beat.last;
  endfunction

  function automatic void check_credits(int edge_now);
    for (int e = 0; e < ENGINES; e++) begin
      if (dut.engine_credit[e]) begin
        int slot;
        slot = e * CONTEXTS + int'(dut.engine_credit_ctx[e]);
        if (busy_until[slot] != NEVER) begin
          fail($sformatf("credit for idle engine %0d context %0d", e, dut.engine_credit_ctx[e]));
        end
        busy_until[slot] = edge_now + CREDIT_TO_DISPATCH;
      end
    end
  endfunction

  // The engine model answers with 1 + tag mod 3 payload words. Each carries the tag, its word index, the
  // engine and context, and entries 0 and 1 and early termination of the table that the context recorded.
  function automatic void check_packet();
    logic [63:0] head;
    int index;
    candidate_t expect_now;
    int words;
    head = out_words[0][63:0];
    index = -1;
    foreach (pending[i]) begin
      if (index < 0 && pending[i].tag == head[7:0]) begin
        index = i;
      end
    end
    if (index < 0) begin
      fail($sformatf("result with unexpected tag %0d", head[7:0]));
      return;
    end
    expect_now = pending[index];
    pending.delete(index);
    if (engine_of.exists(expect_now.id)) begin
      expect_now.engine = engine_of[expect_now.id];
      expect_now.ctx = ctx_of[expect_now.id];
      engine_of.delete(expect_now.id);
      ctx_of.delete(expect_now.id);
    end
    delivered++;
    out_engines.push_back(expect_now.engine);
    words = words_of(expect_now.tag, expect_now.malformed);
    if (out_words.size() != words + 1) begin
      fail($sformatf("tag %0d: %0d words, expected %0d", expect_now.tag, out_words.size(), words + 1));
      return;
    end
    if (head[23] != expect_now.malformed || int'(head[25:24]) != words) begin
      fail($sformatf("tag %0d: word 0 %h, malformed %0b expected", expect_now.tag, head, expect_now.malformed));
    end
    if (expect_now.malformed) begin
      if (head[9:8] != 2'd3 || head[17:10] != 8'd0) begin
        fail($sformatf("tag %0d: malformed word 0 %h", expect_now.tag, head));
      end
    end else begin
      int n_code;
      n_code = expect_now.beats == 16 ? 0 : expect_now.beats == 32 ? 1 : 2;
      if (int'(head[9:8]) != n_code || int'(head[17:10]) != expect_now.k || head[22] != expect_now.snapshot.early_term) begin
        fail($sformatf("tag %0d: word 0 %h, expected n %0d k %0d", expect_now.tag, head, n_code, expect_now.k));
      end
    end
    for (int j = 1; j <= words; j++) begin
      logic [63:0] word;
      word = out_words[j][63:0];
      if (word[63:56] != expect_now.tag || int'(word[49:48]) != j) begin
        fail($sformatf("tag %0d: payload word %0d is %h (interleaved?)", expect_now.tag, j, word));
      end
      if (int'(word[54:52]) != expect_now.engine || int'(word[51:50]) != expect_now.ctx) begin
        fail($sformatf("tag %0d: from engine %0d context %0d, dispatched to %0d/%0d", expect_now.tag,
                       word[54:52], word[51:50], expect_now.engine, expect_now.ctx));
      end
      if (word[15:0] != expect_now.snapshot.rnti[0] || word[16] != expect_now.snapshot.enabled[0] ||
          word[32:17] != expect_now.snapshot.rnti[1] || word[33] != expect_now.snapshot.enabled[1] ||
          word[34] != expect_now.snapshot.early_term) begin
        fail($sformatf("tag %0d: configuration %h, expected entry 0 %h/%0b entry 1 %h/%0b early %0b", expect_now.tag,
                       word[34:0], expect_now.snapshot.rnti[0], expect_now.snapshot.enabled[0],
                       expect_now.snapshot.rnti[1], expect_now.snapshot.enabled[1], expect_now.snapshot.early_term));
      end
    end
  endfunction

  // forget everything that a reset drops
  function automatic void reset_models();
    bus_q = {};
    pending = {};
    engine_of.delete();
    ctx_of.delete();
    out_words = {};
    accept_open = 1'b0;
    config_now = '0;
    bus_open = 1'b0;
    bus_table = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      busy_until[i] = 0;
      slot_table[i] = 1'b0;
    end
  endfunction

  // monitors and drivers, all on the rising edge
  always @(posedge clk) begin
    edge_count++;

    // reset pin and figures
    if (!rst_n && rst_n_seen) begin
      reset_low_edge = edge_count;
      reset_effect_edge = edge_count + RESET_ASSERT_EDGES - 1;
      measured_assert = -1;
    end
    if (rst_n && !rst_n_seen) begin
      reset_high_edge = edge_count;
    end
    rst_n_seen = rst_n;
    if (reset_low_edge > 0 && measured_assert < 0 && !in_ready && !out_valid) begin
      measured_assert = edge_count - reset_low_edge;
    end
    if (in_reset_window) begin
      if (in_ready && reset_high_edge > reset_low_edge && rst_n) begin
        in_reset_window = 1'b0;
        measured_release = edge_count - reset_high_edge;
        if (measured_release != RESET_RELEASE_EDGES) begin
          fail($sformatf("in_ready rose %0d edges after rst_n rose, expected %0d", measured_release, RESET_RELEASE_EDGES));
        end
      end else if ((in_valid && in_ready) || out_valid) begin
        handshakes_in_reset++;
        fail("handshake offered while in reset");
      end
    end

    // every register of the design leaves and enters reset together (unit_rst_n is the engine model's)
    if (edge_count >= check_from_edge) begin
      logic [13:0] resets;
      resets = {dut.west_rst_n, dut.u_merger.local_rst_n,
                dut.u_spine.g_slice[0].local_rst_n, dut.u_spine.g_slice[1].local_rst_n, dut.u_spine.g_slice[2].local_rst_n,
                dut.u_spine.g_slice[3].local_rst_n, dut.u_spine.g_slice[4].local_rst_n, dut.u_spine.g_slice[5].local_rst_n,
                dut.u_engine_0.unit_rst_n, dut.u_engine_1.unit_rst_n, dut.u_engine_2.unit_rst_n,
                dut.u_engine_3.unit_rst_n, dut.u_engine_4.unit_rst_n, dut.u_engine_5.unit_rst_n};
      if (resets != '0 && resets != '1) begin
        fail($sformatf("reset pipelines disagree: %b", resets));
      end
    end

    // ingress and bus
    if (monitors_on) begin
      check_credits(edge_count);
      check_bus(edge_count);
    end
    if (monitors_on && in_valid && in_ready) begin
      accept_beat(edge_count);
      void'(send_q.pop_front());
      driver_open = !in_last;
    end

    // result port
    if (monitors_on && out_valid && out_ready) begin
      out_words.push_back({out_last, out_data});
      out_idle = 0;
      if (out_last) begin
        check_packet();
        out_words = {};
      end
    end else begin
      out_idle++;
    end

    if (edge_count == reset_effect_edge) begin
      reset_models();
      in_reset_window = 1'b1;
    end

    // input driver
    if (!driver_enable) begin
      in_valid <= 1'b0;
    end else if (!(in_valid && !in_ready)) begin
      bit go;
      go = send_q.size() > 0 && edge_count >= present_after_edge;
      if (go && !gap_loaded) begin
        gap_left = send_q[0].gap;
        gap_loaded = 1'b1;
      end
      if (go && gap_left > 0) begin
        gap_left--;
        go = 1'b0;
      end
      if (go && !driver_open && !send_q[0].cfg && tag_in_flight(send_q[0].tag)) begin
        go = 1'b0;
      end
      in_valid <= go;
      if (go) begin
        gap_loaded = 1'b0;
        in_llr <= send_q[0].llr;
        in_frozen <= send_q[0].frozen;
        in_tag <= send_q[0].tag;
        in_cfg <= send_q[0].cfg;
        in_last <= send_q[0].last;
      end
    end

    // output ready
    case (out_ready_mode)
      0: out_ready <= 1'b1;
      1: out_ready <= ($urandom_range(99) < 60);
      default: out_ready <= 1'b0;
    endcase
  end

  // test tasks
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic apply_reset(int low_cycles);
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
  endtask

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while ((send_q.size() > 0 || pending.size() > 0 || bus_q.size() > 0 || in_valid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("no progress: %0d beats to send, %0d beats on the way, %0d results missing",
                     send_q.size(), bus_q.size(), pending.size()));
    end
    cycles(20);
    if (out_words.size() != 0 || out_valid) begin
      fail("stray result words after the last expected packet");
    end
  endtask

  function automatic int random_size();
    int pick;
    pick = $urandom_range(2);
    return pick == 0 ? 16 : pick == 1 ? 32 : 64;
  endfunction

  function automatic int random_k(int beats);
    int top;
    top = beats * 8 < 164 ? beats * 8 : 164;
    return $urandom_range(top, 36);
  endfunction

  // tests
  // the engine model maps scan_in to scan_out by this step, so that the order of the chain shows
  function automatic logic [7:0] scan_stage(logic [7:0] value, int engine);
    return value * 8'd3 + 8'(engine);
  endfunction

  // scan_in passes the top's last scan register, which samples it at each rising edge, before engine 0
  task automatic check_scan_order();
    int order[6] = '{0, 3, 1, 4, 2, 5};
    for (int trial = 0; trial < 8; trial++) begin
      logic [7:0] expected;
      @(negedge clk);
      scan_in = 8'($urandom);
      @(posedge clk);
      #0.01;
      expected = scan_in;
      foreach (order[i]) begin
        expected = scan_stage(expected, order[i]);
      end
      if (scan_out != expected) begin
        fail($sformatf("scan_out %h for scan_in %h, expected %h through engines 0, 3, 1, 4, 2, 5", scan_out, scan_in, expected));
      end
    end
    scan_in = '0;
  endtask

  task automatic test_dispatch();
    out_ready_mode = 0;
    check_scan_order();
    for (int i = 0; i < 40; i++) begin
      int beats;
      beats = (i % 3 == 0) ? 16 : (i % 3 == 1) ? 32 : 64;
      add_candidate(beats, random_k(beats), 8'(i), 0, 0);
    end
    drain(60000);
    if (hold_seen == 0) begin
      fail("no candidate waited for a free context");
    end
    if (first_latency_min != 3 || latency_min != 3) begin
      fail($sformatf("ingress register to engine input register takes %0d cycles (first beats %0d), expected 3",
                     latency_min, first_latency_min));
    end
  endtask

  task automatic test_config();
    int addresses[$];
    logic [15:0] values[$];
    bit enables[$];
    int malformed_id;
    int good_id;
    out_ready_mode = 0;

    // defaults, then entry 0 and entry 1 alternate between the tables
    add_candidate(64, 100, 8'd1);
    add_candidate(32, 80, 8'd2);
    add_candidate(16, 40, 8'd3);
    add_entry_write(0, 16'hA001, 1'b1);
    add_candidate(16, 50, 8'd4);
    add_candidate(64, 164, 8'd5);
    add_entry_write(1, 16'hB002, 1'b1);
    add_candidate(32, 90, 8'd6);
    add_entry_write(0, 16'hC003, 1'b0);
    add_candidate(16, 36, 8'd7);

    // early termination and a doubled write in one packet
    addresses = '{8, 1, 1};
    values = '{16'h0001, 16'h1111, 16'h2222};
    enables = '{1'b0, 1'b1, 1'b0};
    add_config(addresses, values, enables);
    add_candidate(64, 120, 8'd8);

    // back-to-back configuration packets
    add_entry_write(0, 16'hD004, 1'b1);
    add_entry_write(1, 16'hE005, 1'b1);
    add_candidate(32, 64, 8'd9);
    add_candidate(16, 64, 8'd10);

    // a full 64-beat configuration packet is well formed
    addresses = {};
    values = {};
    enables = {};
    for (int i = 0; i < 64; i++) begin
      addresses.push_back(i % 10);
      values.push_back(16'(16'hF000 + i));
      enables.push_back(i[0]);
    end
    add_config(addresses, values, enables);
    add_candidate(16, 44, 8'd11);

    // a malformed packet between two good ones must not move the table index
    add_candidate(16, 40, 8'hC1);
    add_entry_write(2, 16'h1212, 1'b1);
    add_candidate(16, 40, 8'd12);
    add_config(addresses, values, enables, 0, 3);
    add_entry_write(0, 16'h3434, 1'b1, 600);
    add_candidate(32, 40, 8'd13);
    drain(60000);

    // neither packet may wait for a context that uses the table in force
    add_candidate(16, 40, 8'hC2);
    malformed_id = queued_packets;
    add_config(addresses, values, enables, 0, 1);
    good_id = queued_packets;
    add_entry_write(3, 16'h5656, 1'b1);
    add_candidate(16, 40, 8'd14);
    drain(60000);
    if (config_latency[malformed_id] != 3 || config_latency[good_id] != 3) begin
      fail($sformatf("configuration packets waited %0d and %0d cycles with no context on the spare table",
                     config_latency[malformed_id], config_latency[good_id]));
    end
    if (config_switches != 10) begin
      fail($sformatf("%0d configuration switches, expected 10", config_switches));
    end
    if (config_holds < 3) begin
      fail($sformatf("only %0d configuration packets were held", config_holds));
    end
  endtask

  task automatic test_malformed();
    int addresses[$];
    logic [15:0] values[$];
    bit enables[$];
    out_ready_mode = 1;
    add_entry_write(0, 16'h1234, 1'b1);
    add_candidate(1, 8, 8'd20);
    add_candidate(15, 40, 8'd21);
    add_candidate(17, 40, 8'd22);
    add_candidate(31, 40, 8'd23);
    add_candidate(33, 40, 8'd24);
    add_candidate(63, 100, 8'd25);
    add_candidate(65, 100, 8'd26);
    add_candidate(70, 100, 8'd27);
    add_candidate(130, 100, 8'd28);
    add_candidate(16, 35, 8'd29);
    add_candidate(16, 36, 8'd30);
    add_candidate(32, 164, 8'd31);
    add_candidate(32, 165, 8'd32);
    add_candidate(64, 300, 8'd33);
    add_candidate(16, 0, 8'd34);
    add_candidate(32, 60, 8'd35, 0, 0, 7);
    add_candidate(32, 60, 8'd36, 0, 0, 31);
    add_candidate(16, 60, 8'd37, 0, 0, -1, 5);
    add_candidate(16, 60, 8'd38, 0, 0, -1, 15);

    // configuration packets that must not take effect
    addresses = '{0, 1};
    values = '{16'hBAD0, 16'hBAD1};
    enables = '{1'b1, 1'b1};
    add_config(addresses, values, enables, 0, 1);
    add_candidate(16, 40, 8'd39);
    add_config(addresses, values, enables, 0, 0);
    add_candidate(16, 40, 8'd40);
    add_config(addresses, values, enables, 0, -1, 63);
    add_candidate(16, 40, 8'd41);
    add_config(addresses, values, enables, 0, -1, 62);
    add_candidate(16, 40, 8'd42);
    drain(60000);
    if (config_switches != 2) begin
      fail($sformatf("%0d configuration switches, expected 2", config_switches));
    end
  endtask

  task automatic test_merger();
    int first;
    out_ready_mode = 2;
    for (int i = 0; i < 24; i++) begin
      add_candidate(16, 40, 8'(3 * i + 2));
    end
    while (send_q.size() > 0 || bus_q.size() > 0) begin
      @(posedge clk);
    end
    cycles(5000);
    if (delivered != 0) begin
      fail("results delivered while out_ready was low");
    end
    first = out_engines.size();
    out_ready_mode = 0;
    drain(20000);
    if (out_engines.size() - first != 24) begin
      fail($sformatf("%0d packets after the release, expected 24", out_engines.size() - first));
    end
    for (int i = first + 1; i < out_engines.size(); i++) begin
      if (out_engines[i] != (out_engines[i - 1] + 1) % ENGINES) begin
        fail($sformatf("packet %0d came from engine %0d after engine %0d", i, out_engines[i], out_engines[i - 1]));
      end
    end

    // a slow and irregular output
    out_ready_mode = 1;
    for (int i = 0; i < 60; i++) begin
      add_candidate(random_size(), 50, 8'(100 + i));
    end
    drain(80000);
  endtask

  task automatic test_reset();
    // figures from an idle design with one result waiting
    out_ready_mode = 2;
    add_entry_write(0, 16'h5555, 1'b1);
    add_candidate(16, 40, 8'd50);
    while (!out_valid) begin
      @(posedge clk);
    end
    cycles(5);
    if (!in_ready) begin
      fail("in_ready low before the reset");
    end
    apply_reset(4);
    cycles(20);
    if (measured_assert != RESET_ASSERT_EDGES) begin
      fail($sformatf("in_ready and out_valid fell %0d edges after rst_n, expected %0d", measured_assert, RESET_ASSERT_EDGES));
    end
    $display("FIGURE reset_assert_edges %0d", measured_assert);
    $display("FIGURE reset_release_edges %0d", measured_release);
    out_ready_mode = 0;
    cycles(50);
    if (delivered != 0) begin
      fail("a result from before the reset was offered again");
    end

    // reset in the middle of traffic, repeated at varying moments
    for (int round = 0; round < 6; round++) begin
      out_ready_mode = 1;
      add_entry_write(1, 16'(16'h7700 + round), 1'b1);
      for (int i = 0; i < 30; i++) begin
        add_candidate(random_size(), 60, 8'(64 * (round % 4) + i), $urandom_range(3), $urandom_range(1));
      end
      cycles(400 + 137 * round);
      driver_enable = 1'b0;
      apply_reset(round % 2 == 0 ? 4 + round / 2 : round / 2 + 1);
      send_q = {};
      driver_open = 1'b0;
      gap_left = 0;
      present_after_edge = reset_low_edge + RESET_ASSERT_EDGES + 1;
      driver_enable = 1'b1;
      add_candidate(16, 40, 8'(64 * (round % 4) + 40));
      add_candidate(32, 50, 8'(64 * (round % 4) + 41));
      drain(40000);
      if (handshakes_in_reset != 0) begin
        fail($sformatf("%0d handshakes while in reset", handshakes_in_reset));
      end
    end

    // test mode takes the reset straight from the pin
    test_mode = 1'b1;
    #0.2;
    rst_n = 1'b0;
    #0.01;
    if (dut.west_rst_n || dut.u_spine.g_slice[2].local_rst_n || dut.u_merger.local_rst_n || dut.engine_rst_n != '0 ||
        dut.u_engine_3.unit_rst_n) begin
      fail("test mode does not bypass the reset pipeline");
    end
    rst_n = 1'b1;
    #0.01;
    if (!dut.west_rst_n || !dut.u_spine.g_slice[2].local_rst_n || !dut.u_merger.local_rst_n || dut.engine_rst_n != '1 ||
        !dut.u_engine_3.unit_rst_n) begin
      fail("test mode does not release the reset from the pin");
    end
    check_from_edge = edge_count + 20;
    test_mode = 1'b0;
    apply_reset(6);
    cycles(20);
    add_candidate(16, 40, 8'd200);
    drain(20000);
  endtask

  task automatic test_random();
    out_ready_mode = 1;
    for (int i = 0; i < 400; i++) begin
      int kind;
      kind = $urandom_range(99);
      if (kind < 12) begin
        int addresses[$];
        logic [15:0] values[$];
        bit enables[$];
        int beats;
        beats = $urandom_range(6, 1);
        for (int b = 0; b < beats; b++) begin
          addresses.push_back($urandom_range(15));
          values.push_back(16'($urandom));
          enables.push_back(1'($urandom));
        end
        add_config(addresses, values, enables, $urandom_range(4), ($urandom_range(19) == 0) ? 0 : -1,
                   ($urandom_range(29) == 0) ? 70 : 0);
      end else if (kind < 18) begin
        add_candidate($urandom_range(80, 1), $urandom_range(200), 8'(i), $urandom_range(4), $urandom_range(1));
      end else if (kind < 20) begin
        add_candidate(32, 60, 8'(i), 0, 0, $urandom_range(31));
      end else begin
        int beats;
        beats = random_size();
        add_candidate(beats, random_k(beats), 8'(i), $urandom_range(8) == 0 ? $urandom_range(300) : 0,
                      $urandom_range(3) == 0 ? 1 : 0);
      end
      if (i % 100 == 50) begin
        drain(100000);
        out_ready_mode = 2;
        cycles(1500);
        out_ready_mode = 1;
      end
    end
    drain(200000);
  endtask

  initial begin
    $assertoff;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "dispatch";
    end
    for (int i = 0; i < SLOTS; i++) begin
      busy_until[i] = 0;
      slot_table[i] = 1'b0;
    end
    config_now = '0;
    rst_n = 1'b0;
    cycles(12);
    if (!$test$plusargs("assertions_off")) begin
      $asserton;
    end
    #0.3;
    rst_n = 1'b1;
    while (!in_ready) begin
      @(posedge clk);
    end
    monitors_on = 1'b1;

    case (test_name)
      "dispatch": test_dispatch();
      "config": test_config();
      "malformed": test_malformed();
      "merger": test_merger();
      "reset": test_reset();
      "random": test_random();
      default: fail({"unknown test ", test_name});
    endcase

    $display("FIGURE latency_min %0d", latency_min);
    $display("FIGURE latency_max %0d", latency_max);
    $display("candidates %0d results %0d configuration switches %0d held candidates %0d held configurations %0d",
             dispatched, delivered, config_switches, hold_seen, config_holds);
    if (errors == 0) begin
      $display("TOP UNIT PASS test=%s", test_name);
    end else begin
      $display("TOP UNIT FAIL test=%s errors=%0d", test_name, errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("TOP UNIT FAIL test=%s watchdog", test_name);
    $finish;
  end

endmodule
