module pdec_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BEAT_DEPTH = 32768;
  localparam int WORD_DEPTH = 16384;
  localparam int PACKET_DEPTH = 8192;
  localparam int TAG_COUNT = 256;

  // reset figures of the interface chapter, in cycles
  localparam int RESET_LOW = 4;
  localparam int RESET_ENTRY = 8;
  localparam int READY_AFTER_RELEASE = 10;

  // the workload figure is taken between the 24th and the 120th result, four more
  // loads of each context. The first 24 results drain the first load of all 24
  // contexts, which the bench checks by tag, and once the 120th result has left,
  // the last of the workload's 144 candidates is loaded and the engines start to
  // empty, so every context is busy throughout the window.
  localparam int WINDOW_FIRST = 24;
  localparam int WINDOW_LAST = 120;
  localparam int WINDOW_RESULTS = WINDOW_LAST - WINDOW_FIRST;
  localparam int ENGINES = 6;
  localparam int CYCLES_GOAL = 2000;

  localparam int TAIL_CYCLES = 400;

  // the ingress may hold the first beat of a candidate only while all contexts are
  // busy, and that of a configuration packet only while a context still decodes with
  // the spare table. A context is freed a few cycles before or after its result
  // reaches the bench, so a hold is judged with this slack.
  localparam int SLOTS = 24;
  localparam int HOLD_SLACK = 32;
  localparam int CONFIG_BEATS_MAX = 64;

  // test-mode reset pulse. With every context free, the fourth candidate after a
  // reset goes to engine 3, and its ninth beat finds the earlier ones still on
  // their way through the spine.
  localparam int PULSE_CANDIDATE = 3;
  localparam int PULSE_BEAT = 8;
  localparam int PULSE_QUIET = 32;

  // the list run sends its first burst of 24 candidates of N = 512 again, six places
  // later. From an idle decoder a burst reaches engine e, context c in the order
  // e + 6c, so each candidate then decodes one context further on its engine.
  localparam int RESEND_COUNT = 24;
  localparam int RESEND_SHIFT = 6;
  localparam int RESEND_BEATS = 64;

  // test-mode reset sweep (+sweep=<case>): rounds from an idle decoder, each of six
  // candidates, which go to engines 0 to 5, a one-cycle reset pulse that cuts them,
  // and six checked candidates. The pulse's edge is sweep_edge + round edges after
  // the edge that took the first candidate's last beat (+sweep_edge, 183 unless
  // given), so that it falls 16 cycles earlier in each next candidate's decode;
  // every edge from SWEEP_FIRST to SWEEP_LAST after some candidate's last beat must
  // be met, which the bench checks.
  localparam int SWEEP_ROUNDS = 20;
  localparam int SWEEP_GROUP = 6;
  localparam int SWEEP_FIRST = 120;
  localparam int SWEEP_LAST = 200;

  typedef enum int {
    READY_RANDOM,
    READY_ALWAYS,
    READY_HOLD
  } ready_mode_t;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [47:0] in_llr = '0;
  logic [7:0] in_frozen = '0;
  logic [7:0] in_tag = '0;
  logic in_cfg = 1'b0;
  logic in_last = 1'b0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [63:0] out_data;
  logic out_last;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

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

  // clock
  real period_ns = 0.943;
  real high_ns = 0.0;
  real low_ns = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // run settings
  string test_name = "";
  string case_dir = "tests/cases";
  int seed = 1;
  int stall_limit = 40000;
  int max_cycles = 400000;
  int hold_quiet = 8000;
  int test_mode_value = 0;
  int gap_percent = 0;
  ready_mode_t ready_mode = READY_RANDOM;
  bit measure_window = 1'b0;
  bit resend_burst = 1'b0;
  string sweep_name = "";
  int sweep_edge = 183;

  // vectors
  logic [87:0] beat_memory [BEAT_DEPTH];
  logic [67:0] word_memory [WORD_DEPTH];
  int beat_count = 0;
  int word_count = 0;
  int packet_count = 0;
  int candidate_count = 0;
  int packet_start [PACKET_DEPTH];
  int packet_tag [PACKET_DEPTH];
  bit packet_may_drop [PACKET_DEPTH];
  int candidate_first [BEAT_DEPTH];
  int candidate_beats [BEAT_DEPTH];
  bit candidate_complete [BEAT_DEPTH];
  bit beat_opens_candidate [BEAT_DEPTH];
  bit beat_switches_table [BEAT_DEPTH];
  bit beat_opens_config [BEAT_DEPTH];
  int beat_generation [BEAT_DEPTH];
  int beat_packet [BEAT_DEPTH];

  // scoreboard
  int in_flight [TAG_COUNT];
  int in_flight_generation [TAG_COUNT];
  int table_generation = 0;
  int in_flight_count = 0;
  int receive_packet = -1;
  int receive_index = 0;
  int receive_words = 0;
  int results_received = 0;
  int results_dropped = 0;
  int failed_checked = 0;
  int failed_with_metric = 0;
  int stopped_checked = 0;
  int stopped_with_metric = 0;
  int beats_sent = 0;
  int resets_applied = 0;
  int window_start = 0;
  int window_end = 0;
  bit pulse_pending = 1'b0;
  int resend_first = -1;

  // cycle state
  int cycle_count = 0;
  bit seen_in_valid = 1'b0;
  bit seen_in_ready = 1'b0;
  bit seen_out_valid = 1'b0;
  bit seen_out_ready = 1'b0;
  logic [63:0] seen_out_data = '0;
  bit seen_out_last = 1'b0;
  bit in_fire = 1'b0;
  bit out_fire = 1'b0;
  bit judging = 1'b0;
  bit reset_busy = 1'b0;
  bit reset_window = 1'b0;
  bit waiting = 1'b0;
  int stall_count = 0;
  int unexplained_hold = 0;
  int last_taken = -1;
  int before_last_taken = -1;
  int ready_burst = 0;
  bit hold_released = 1'b0;
  int unsigned random_state = 32'h1;

  event never;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (test %s, cycle %0d)", reason, test_name, cycle_count);
    $finish;
    @(never);
  endtask

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit next_ready();
    int unsigned draw;
    if (!judging)
      return 1'b0;
    if (ready_mode == READY_ALWAYS)
      return 1'b1;
    if (ready_mode == READY_HOLD)
      return hold_released;
    if (ready_burst > 0) begin
      ready_burst = ready_burst - 1;
      return 1'b0;
    end
    draw = next_random();
    if (draw % 64 == 0) begin
      ready_burst = 4 + int'((draw >> 8) % 40);
      return 1'b0;
    end
    return ((draw >> 6) % 4) != 0;
  endfunction

  // with in_ready low the ingress holds the last two beats taken, the older one at
  // its head, and only the first beat of a packet may be held
  function automatic bit hold_explained();
    int users;
    if (before_last_taken < 0)
      return 1'b1;
    if (beat_opens_candidate[before_last_taken])
      return in_flight_count > SLOTS;
    if (!beat_opens_config[before_last_taken])
      return 1'b0;
    users = 0;
    for (int tag = 0; tag < TAG_COUNT; tag++)
      if (in_flight[tag] >= 0 && in_flight_generation[tag] < beat_generation[before_last_taken])
        users = users + 1;
    return users > 0;
  endfunction

  function automatic int first_in_flight_tag();
    for (int tag = 0; tag < TAG_COUNT; tag++)
      if (in_flight[tag] >= 0)
        return tag;
    return -1;
  endfunction

  function automatic bit burst_at(input int first);
    for (int index = first; index < first + RESEND_COUNT; index++)
      if (candidate_beats[index] != RESEND_BEATS || !candidate_complete[index] || beat_packet[candidate_first[index]] < 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // settings from the test name
  task automatic setup();
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=<case> given");
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall_limit=%d", stall_limit));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("hold_quiet=%d", hold_quiet));
    void'($value$plusargs("sweep=%s", sweep_name));
    void'($value$plusargs("sweep_edge=%d", sweep_edge));

    // scan capture runs the functional logic with the reset stages bypassed
    if ($value$plusargs("test_mode=%d", test_mode_value))
      test_mode = 1'(test_mode_value);
    pulse_pending = test_mode;

    random_state = 32'h9e3779b9 ^ (seed * 32'h2545f491);
    if (random_state == 0)
      random_state = 32'h1;

    case (test_name)
      "workload": begin
        ready_mode = READY_ALWAYS;
        measure_window = 1'b1;
      end
      "hold_out":
        ready_mode = READY_HOLD;
      "list":
        resend_burst = 1'b1;
      "smoke", "cfg_change", "malformed", "early_term", "random_mix":
        gap_percent = 10;
      default: ;
    endcase
    void'($value$plusargs("gap_percent=%d", gap_percent));

    foreach (in_flight[tag])
      in_flight[tag] = -1;
  endtask

  task automatic load_vectors(input string name);
    string beat_file;
    string word_file;
    bit packet_open;
    bit open_is_candidate;
    bit keep_truncated;
    bit config_broken;
    int config_beats;
    int complete_count;
    int packet;
    logic [87:0] fields;
    logic [67:0] word;

    beat_file = {case_dir, "/", name, ".in.hex"};
    word_file = {case_dir, "/", name, ".out.hex"};
    beat_count = 0;
    word_count = 0;

    // all ones marks an unused entry, because real lines have zero reserved bits
    foreach (beat_memory[index])
      beat_memory[index] = '1;
    foreach (word_memory[index])
      word_memory[index] = '1;
    $readmemh(beat_file, beat_memory);
    $readmemh(word_file, word_memory);

    while (beat_count < BEAT_DEPTH && beat_memory[beat_count] != '1)
      beat_count = beat_count + 1;
    while (word_count < WORD_DEPTH && word_memory[word_count] != '1)
      word_count = word_count + 1;
    if (beat_count == 0)
      fail($sformatf("no beats read from %s", beat_file));
    if (beat_count == BEAT_DEPTH || word_count == WORD_DEPTH)
      fail("vector file longer than the bench holds");

    // expected packets
    packet_count = 0;
    for (int index = 0; index < word_count; index++) begin
      word = word_memory[index];
      if (word[67:66] != 2'b00)
        fail($sformatf("%s: reserved bits set in word %0d", word_file, index));
      if (index == 0 || word_memory[index - 1][64]) begin
        if (packet_count == PACKET_DEPTH)
          fail("more expected packets than the bench holds");
        packet_start[packet_count] = index;
        packet_tag[packet_count] = int'(word[7:0]);
        packet_may_drop[packet_count] = word[65];
      end else if (word[65] != packet_may_drop[packet_count]) begin
        fail($sformatf("%s: may-be-dropped flag differs within the packet at word %0d", word_file, index));
      end
      if (word[64])
        packet_count = packet_count + 1;
    end
    if (word_count > 0 && !word_memory[word_count - 1][64])
      fail($sformatf("%s: the last packet has no last word", word_file));

    // candidate packets, framed as the decoder frames them
    packet_open = 1'b0;
    open_is_candidate = 1'b0;
    candidate_count = 0;
    for (int index = 0; index < beat_count; index++) begin
      fields = beat_memory[index];
      if (fields[71:67] != 5'b00000)
        fail($sformatf("%s: reserved bits set in beat %0d", beat_file, index));
      beat_packet[index] = -1;
      beat_opens_candidate[index] = 1'b0;
      beat_switches_table[index] = 1'b0;
      beat_opens_config[index] = 1'b0;
      if (fields[66])
        packet_open = 1'b0;
      if (!packet_open) begin
        packet_open = 1'b1;
        open_is_candidate = !fields[64];
        config_broken = 1'b0;
        config_beats = 0;
        beat_opens_config[index] = fields[64];
        if (open_is_candidate) begin
          candidate_first[candidate_count] = index;
          candidate_beats[candidate_count] = 0;
          candidate_complete[candidate_count] = 1'b0;
          beat_opens_candidate[index] = 1'b1;
          candidate_count = candidate_count + 1;
        end
      end
      if (open_is_candidate) begin
        candidate_beats[candidate_count - 1] = candidate_beats[candidate_count - 1] + 1;
      end else begin
        config_beats = config_beats + 1;
        if (!fields[64])
          config_broken = 1'b1;
      end
      if (fields[65]) begin
        if (open_is_candidate)
          candidate_complete[candidate_count - 1] = 1'b1;
        else
          beat_switches_table[index] = !config_broken && config_beats <= CONFIG_BEATS_MAX;
        packet_open = 1'b0;
      end
    end

    // a candidate cut short by a reset marker may or may not have an expected
    // packet, so both counts are accepted and anything else is an error.
    complete_count = 0;
    for (int index = 0; index < candidate_count; index++)
      if (candidate_complete[index])
        complete_count = complete_count + 1;
    if (packet_count == candidate_count)
      keep_truncated = 1'b1;
    else if (packet_count == complete_count)
      keep_truncated = 1'b0;
    else
      fail($sformatf("%s has %0d candidate packets (%0d cut by a reset) but %s has %0d result packets",
                     beat_file, candidate_count, candidate_count - complete_count, word_file, packet_count));

    packet = 0;
    for (int index = 0; index < candidate_count; index++) begin
      if (candidate_complete[index] || keep_truncated) begin
        fields = beat_memory[candidate_first[index]];
        if (int'(fields[63:56]) != packet_tag[packet])
          fail($sformatf("candidate at beat %0d has tag %0d but its result packet %0d has tag %0d",
                         candidate_first[index], fields[63:56], packet, packet_tag[packet]));
        beat_packet[candidate_first[index]] = packet;
        packet = packet + 1;
      end
    end

    // burst to send again
    if (resend_burst) begin
      for (int first = 0; first + RESEND_COUNT <= candidate_count && resend_first < 0; first++)
        if (burst_at(first))
          resend_first = first;
      if (resend_first < 0)
        fail($sformatf("%s has no burst of %0d candidates of %0d beats to send again",
                       beat_file, RESEND_COUNT, RESEND_BEATS));
    end

    $display("bench: %s, %0d beats, %0d candidates, %0d result packets, seed %0d",
             name, beat_count, candidate_count, packet_count, seed);
  endtask

  // result word check
  task automatic take_word(input logic [63:0] data, input bit last);
    int tag;
    logic [67:0] expected;

    if (receive_index == 0) begin
      tag = int'(data[7:0]);
      if (in_flight[tag] < 0)
        fail($sformatf("unexpected result %h: no candidate with tag %0d is in flight", data, tag));
      receive_packet = in_flight[tag];
      receive_words = int'(data[25:24]);
    end

    if (last != (receive_index == receive_words))
      fail($sformatf("tag %0d: out_last is %0d on word %0d but the words field is %0d",
                     packet_tag[receive_packet], last, receive_index, receive_words));
    expected = word_memory[packet_start[receive_packet] + receive_index];
    if (data != expected[63:0] || last != expected[64])
      fail($sformatf("tag %0d word %0d: got %h last %0d, expected %h last %0d",
                     packet_tag[receive_packet], receive_index, data, last, expected[63:0], expected[64]));

    // the whole word is compared above, so these count the failed candidates whose metric was checked
    if (receive_index == 0 && !data[18] && !data[23]) begin
      if (data[22]) begin
        stopped_checked = stopped_checked + 1;
        stopped_with_metric = stopped_with_metric + int'(data[37:26] != 12'd0);
      end else begin
        failed_checked = failed_checked + 1;
        failed_with_metric = failed_with_metric + int'(data[37:26] != 12'd0);
      end
    end

    receive_index = receive_index + 1;
    if (last) begin
      in_flight[packet_tag[receive_packet]] = -1;
      in_flight_count = in_flight_count - 1;
      receive_index = 0;
      receive_packet = -1;
      results_received = results_received + 1;
      if (results_received == WINDOW_FIRST && measure_window) begin
        window_start = cycle_count;
        for (int index = 0; index < SLOTS; index++)
          if (in_flight[int'(beat_memory[candidate_first[index]][63:56])] >= 0)
            fail($sformatf("the throughput window starts at result %0d, before candidate %0d of the first load has returned",
                           WINDOW_FIRST, index));
      end
      if (results_received == WINDOW_LAST)
        window_end = cycle_count;
    end
  endtask

  // drives change on the falling edge and the outputs are read there, so the
  // values kept at the start of a cycle are the ones its rising edge samples.
  task automatic cycle();
    seen_in_valid = in_valid;
    seen_in_ready = in_ready;
    seen_out_valid = out_valid;
    seen_out_ready = out_ready;
    seen_out_data = out_data;
    seen_out_last = out_last;

    @(negedge clk);
    cycle_count = cycle_count + 1;
    in_fire = seen_in_valid && seen_in_ready;
    out_fire = seen_out_valid && seen_out_ready;

    if (reset_window && out_fire)
      fail($sformatf("a result word (%h) was taken during reset", seen_out_data));

    if (judging && out_fire)
      take_word(seen_out_data, seen_out_last);

    // egress handshake rules
    if (judging && !reset_busy && seen_out_valid && !seen_out_ready) begin
      if (!out_valid)
        fail($sformatf("out_valid fell before word %h was taken", seen_out_data));
      if (out_data != seen_out_data || out_last != seen_out_last)
        fail($sformatf("out_data changed from %h to %h while out_ready was low", seen_out_data, out_data));
    end

    // ingress holds
    if (judging && !reset_busy && !seen_in_ready && !hold_explained())
      unexplained_hold = unexplained_hold + 1;
    else
      unexplained_hold = 0;
    if (unexplained_hold > HOLD_SLACK)
      fail($sformatf("in_ready low for %0d cycles holding beat %0d with %0d candidates in flight",
                     unexplained_hold, before_last_taken, in_flight_count));

    // watchdog
    if (in_fire || out_fire || !waiting)
      stall_count = 0;
    else
      stall_count = stall_count + 1;
    if (stall_count > stall_limit)
      fail($sformatf("no progress for %0d cycles: %0d of %0d beats sent, %0d results outstanding, first tag %0d",
                     stall_limit, beats_sent, beat_count, in_flight_count, first_in_flight_tag()));
    if (cycle_count > max_cycles)
      fail($sformatf("run overran %0d cycles", max_cycles));

    out_ready = next_ready();
  endtask

  task automatic idle_for(input int cycles);
    repeat (cycles) begin
      waiting = 1'b0;
      cycle();
    end
  endtask

  // results lost to a reset
  task automatic drop_in_flight(input bit any_packet);
    int packet;
    for (int tag = 0; tag < TAG_COUNT; tag++) begin
      packet = in_flight[tag];
      if (packet >= 0) begin
        if (!any_packet && !packet_may_drop[packet])
          fail($sformatf("tag %0d was in flight at a reset but its result is not marked may-be-dropped", tag));
        in_flight[tag] = -1;
        in_flight_count = in_flight_count - 1;
        results_dropped = results_dropped + 1;
      end
    end
    receive_index = 0;
    receive_packet = -1;
  endtask

  // reset at the minimum length
  // edges are counted from the first one that samples rst_n low. With in_ready
  // high when rst_n falls and no beat presented, only the reset can pull
  // in_ready low, so that edge is the entry and out_valid must fall with it.
  // Otherwise in_ready may be low by chance, and the entry is taken as the
  // start of the last run in which both outputs are low.
  task automatic apply_reset();
    int entry;
    bit ready_at_start;
    bit both_low;
    bit previous_low;

    reset_busy = 1'b1;
    ready_at_start = in_ready && judging;
    entry = -1;
    previous_low = 1'b0;
    rst_n = 1'b0;
    for (int edge_number = 0; ; edge_number++) begin
      waiting = 1'b0;
      cycle();
      if (edge_number == RESET_LOW - 1)
        rst_n = 1'b1;

      both_low = !in_ready && !out_valid;
      if (ready_at_start) begin
        if (entry < 0 && !in_ready) begin
          if (out_valid)
            fail($sformatf("in_ready fell %0d cycles after the reset but out_valid stayed high", edge_number));
          entry = edge_number;
          reset_window = 1'b1;
        end
      end else if (edge_number <= RESET_ENTRY) begin
        if (out_valid)
          entry = -1;
        else if (both_low && !previous_low)
          entry = edge_number;
        previous_low = both_low;
      end

      if (edge_number == RESET_ENTRY) begin
        if (entry < 0)
          fail($sformatf("in_ready and out_valid not both low %0d cycles after the reset", RESET_ENTRY));
        reset_window = 1'b1;
      end
      if (edge_number >= RESET_ENTRY && in_ready)
        break;
      if (edge_number >= RESET_LOW + READY_AFTER_RELEASE)
        fail($sformatf("in_ready not high %0d cycles after the reset release", READY_AFTER_RELEASE));
    end

    reset_window = 1'b0;
    drop_in_flight(1'b0);
    table_generation = 0;
    last_taken = -1;
    before_last_taken = -1;
    reset_busy = 1'b0;
    judging = 1'b1;
    resets_applied = resets_applied + 1;
  endtask

  // one cycle of rst_n low in test mode, which must act on the edge that samples it
  task automatic pulse_reset();
    reset_busy = 1'b1;
    rst_n = 1'b0;
    waiting = 1'b0;
    cycle();
    rst_n = 1'b1;
    if (in_ready || out_valid)
      fail("in_ready or out_valid still high after the edge that sampled the reset pulse");

    cycle();
    if (!in_ready)
      fail("in_ready not high on the first edge after the reset pulse");

    // the candidates cut by the pulse are the bench's own, so none was expected
    drop_in_flight(1'b1);
    table_generation = 0;
    last_taken = -1;
    before_last_taken = -1;
    reset_busy = 1'b0;
    resets_applied = resets_applied + 1;

    // nothing from before the pulse may come out
    repeat (PULSE_QUIET) begin
      cycle();
      if (out_valid)
        fail($sformatf("result word %h offered after the reset pulse", out_data));
      if (!in_ready)
        fail("in_ready fell after the reset pulse with no beat presented");
    end
  endtask

  task automatic wait_for_tag(input int tag);
    while (in_flight[tag] >= 0) begin
      waiting = 1'b1;
      cycle();
    end
  endtask

  // one beat on the ingress, then junk on the bus
  task automatic present_beat(input int beat, output int wait_cycles);
    logic [87:0] fields;
    int packet;

    fields = beat_memory[beat];
    if (beat_opens_candidate[beat])
      wait_for_tag(int'(fields[63:56]));

    in_llr = fields[47:0];
    in_frozen = fields[55:48];
    in_tag = fields[63:56];
    in_cfg = fields[64];
    in_last = fields[65];
    in_valid = 1'b1;
    wait_cycles = 0;
    do begin
      waiting = 1'b1;
      cycle();
      wait_cycles = wait_cycles + 1;
    end while (!in_fire);
    beats_sent = beats_sent + 1;

    before_last_taken = last_taken;
    last_taken = beat;
    beat_generation[beat] = table_generation;
    packet = beat_packet[beat];
    if (packet >= 0) begin
      in_flight[packet_tag[packet]] = packet;
      in_flight_generation[packet_tag[packet]] = table_generation;
      in_flight_count = in_flight_count + 1;
    end
    if (beat_switches_table[beat])
      table_generation = table_generation + 1;

    // the bus carries junk between beats, which the decoder must ignore
    in_valid = 1'b0;
    in_llr = 48'({next_random(), next_random()});
    in_frozen = 8'(next_random());
    in_tag = 8'(next_random());
    in_cfg = 1'(next_random());
    in_last = 1'(next_random());
  endtask

  // ingress
  task automatic send_beats();
    logic [87:0] fields;
    int idle;
    int section_first;
    int section_candidates;
    int candidate_start;
    int wait_cycles;
    bit replay;

    // the pulse goes into the last section, whose results are all checked
    section_first = 0;
    for (int beat = 0; beat < beat_count; beat++)
      if (beat_memory[beat][66])
        section_first = beat;
    section_candidates = 0;
    candidate_start = -1;
    replay = 1'b0;

    for (int beat = 0; beat < beat_count; beat++) begin
      fields = beat_memory[beat];
      idle = int'(fields[87:72]);

      // cut the section with a pulse and send it again from its start, without
      // its own reset, so that any state left by the pulse meets the new traffic
      if (pulse_pending && beat >= section_first) begin
        if (beat_opens_candidate[beat]) begin
          section_candidates = section_candidates + 1;
          candidate_start = beat;
        end
        if (section_candidates == PULSE_CANDIDATE + 1 && beat == candidate_start + PULSE_BEAT) begin
          pulse_reset();
          pulse_pending = 1'b0;
          replay = 1'b1;
          beat = section_first - 1;
          continue;
        end
      end

      if (fields[66] && !replay)
        apply_reset();
      idle_for(idle);

      // no extra gap right after a reset, where the beat must go in the first ready cycle
      if (gap_percent > 0 && !(fields[66] && idle == 0))
        if (next_random() % 100 < gap_percent)
          idle_for(1 + int'(next_random() % 4));

      present_beat(beat, wait_cycles);
      if (replay && wait_cycles > 1)
        fail($sformatf("first beat after the reset pulse waited %0d cycles", wait_cycles));
      replay = 1'b0;
    end
  endtask

  // the burst again from an idle decoder, back to back
  task automatic resend();
    int candidate;
    int beat;
    int wait_cycles;

    while (in_flight_count > 0) begin
      waiting = 1'b1;
      cycle();
    end
    idle_for(TAIL_CYCLES);

    for (int slot = 0; slot < RESEND_COUNT; slot++) begin
      candidate = resend_first + (slot + RESEND_COUNT - RESEND_SHIFT) % RESEND_COUNT;
      beat = candidate_first[candidate];
      for (int index = 0; index < RESEND_BEATS; index++)
        present_beat(beat + index, wait_cycles);
    end
  endtask

  // results held until the result port has been quiet for a long stretch
  task automatic hold_until_quiet();
    int quiet;
    logic [65:0] snapshot;

    quiet = 0;
    snapshot = {out_valid, out_last, out_data};
    while (quiet < hold_quiet) begin
      waiting = 1'b0;
      cycle();
      if ({out_valid, out_last, out_data} != snapshot) begin
        snapshot = {out_valid, out_last, out_data};
        quiet = 0;
      end else begin
        quiet = quiet + 1;
      end
    end
    hold_released = 1'b1;
  endtask

  // one-cycle reset pulses in test mode swept over the decode of a candidate, each followed
  // by checked candidates; every assertion of the design stays on
  task automatic reset_sweep();
    int next_beat;
    int candidate;
    int wait_cycles;
    int first_taken;
    int taken [SWEEP_GROUP];
    int offset;
    bit met [SWEEP_LAST + 1];

    if (!test_mode)
      fail("the reset sweep needs +test_mode=1");
    load_vectors(sweep_name);
    if (candidate_count != 2 * SWEEP_GROUP * SWEEP_ROUNDS)
      fail($sformatf("%s has %0d candidates, the sweep needs %0d", sweep_name, candidate_count,
                     2 * SWEEP_GROUP * SWEEP_ROUNDS));
    foreach (met[edge_number])
      met[edge_number] = 1'b0;

    next_beat = 0;
    for (int round = 0; round < SWEEP_ROUNDS; round++) begin
      // the configuration packet and the candidates to cut, each last beat's edge noted
      for (int index = 0; index < SWEEP_GROUP; index++) begin
        candidate = 2 * SWEEP_GROUP * round + index;
        for (; next_beat < candidate_first[candidate] + candidate_beats[candidate]; next_beat++)
          present_beat(next_beat, wait_cycles);
        taken[index] = cycle_count;
      end

      // pulse_reset lowers rst_n for the next edge
      first_taken = taken[0];
      if (cycle_count >= first_taken + sweep_edge + round)
        fail($sformatf("sweep round %0d: the candidates took until edge %0d", round, cycle_count - first_taken));
      idle_for(first_taken + sweep_edge + round - 1 - cycle_count);
      for (int index = 0; index < SWEEP_GROUP; index++) begin
        offset = cycle_count + 1 - taken[index];
        if (offset <= SWEEP_LAST)
          met[offset] = 1'b1;
      end
      pulse_reset();

      // the configuration again and the checked candidates, whose results must all arrive
      candidate = 2 * SWEEP_GROUP * round + 2 * SWEEP_GROUP - 1;
      for (; next_beat < candidate_first[candidate] + candidate_beats[candidate]; next_beat++)
        present_beat(next_beat, wait_cycles);
      while (in_flight_count > 0) begin
        waiting = 1'b1;
        cycle();
      end
      repeat (PULSE_QUIET) begin
        cycle();
        if (out_valid)
          fail($sformatf("result word %h offered after the results of sweep round %0d", out_data, round));
      end
    end

    for (int edge_number = SWEEP_FIRST; edge_number <= SWEEP_LAST; edge_number++)
      if (!met[edge_number])
        fail($sformatf("the reset sweep met no candidate %0d edges after its last beat", edge_number));
    $display("bench: reset sweep %s, %0d pulses, each edge %0d to %0d after a cut candidate's last beat met, %0d candidates checked after the pulses",
             sweep_name, SWEEP_ROUNDS, SWEEP_FIRST, SWEEP_LAST, SWEEP_GROUP * SWEEP_ROUNDS);
  endtask

  task automatic finish_run();
    int window_cycles;
    int window_figure;

    if (ready_mode == READY_HOLD)
      hold_until_quiet();

    while (in_flight_count > 0) begin
      waiting = 1'b1;
      cycle();
    end
    idle_for(TAIL_CYCLES);
    if (out_valid)
      fail($sformatf("result word %h offered after every expected result arrived", out_data));
    if (pulse_pending)
      fail("the vectors leave no place for the test-mode reset pulse");
    if (sweep_name != "")
      reset_sweep();

    $display("bench: %0d beats sent, %0d results checked, %0d dropped by %0d resets, %0d cycles",
             beats_sent, results_received, results_dropped, resets_applied - 1, cycle_count);
    $display("bench: metric checked on %0d failed candidates (%0d not 0) and %0d early-terminated (%0d not 0)",
             failed_checked, failed_with_metric, stopped_checked, stopped_with_metric);

    if (measure_window) begin
      if (results_received < WINDOW_LAST)
        fail($sformatf("only %0d results, the throughput window needs %0d", results_received, WINDOW_LAST));
      window_cycles = window_end - window_start;
      $display("bench: results %0d to %0d in %0d cycles", WINDOW_FIRST, WINDOW_LAST, window_cycles);
      window_figure = (window_cycles * ENGINES + WINDOW_RESULTS / 2) / WINDOW_RESULTS;
      $display("FIGURE engine_cycles_per_candidate %0d", window_figure);
      if (window_figure > CYCLES_GOAL)
        fail($sformatf("%0d cycles per candidate, over the goal of %0d", window_figure, CYCLES_GOAL));
    end

    $display("BENCH PASS");
    $finish;
  endtask

  // the design's assertions are checked from the end of the first reset on. From a random start a
  // reset stage can hold its asserted value while the stages before it do not, so a unit sees a
  // short reset of its own before the pin's reset reaches it; that arms its assertions while its
  // neighbours are still unreset (engine 2's result credits from the final top netlist's random
  // start seed 3). By the end of the first reset the pin's reset has passed every stage.
  initial begin
    $assertoff;
    setup();
    load_vectors(test_name);
    apply_reset();
    $asserton;
    send_beats();
    if (resend_burst)
      resend();
    finish_run();
  end

endmodule
