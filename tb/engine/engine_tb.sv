module engine_tb;

  import pdec_pkg::*;

  localparam int MAX_BEATS = 65536;
  localparam int MAX_WORDS = 16384;
  localparam int MAX_PACKETS = 4096;
  localparam int WATCHDOG = 200000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cin_valid = 1'b0;
  logic        cin_cfg = 1'b0;
  logic        cin_error = 1'b0;
  logic [1:0]  cin_ctx = 2'd0;
  logic [47:0] cin_llr = '0;
  logic [7:0]  cin_frozen = '0;
  logic [7:0]  cin_tag = '0;
  logic        cin_last = 1'b0;
  logic        cin_credit;
  logic [1:0]  cin_credit_ctx;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_last;
  logic        res_credit = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_out;

  pdec_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cin_valid      (cin_valid),
    .cin_cfg        (cin_cfg),
    .cin_error      (cin_error),
    .cin_ctx        (cin_ctx),
    .cin_llr        (cin_llr),
    .cin_frozen     (cin_frozen),
    .cin_tag        (cin_tag),
    .cin_last       (cin_last),
    .cin_credit     (cin_credit),
    .cin_credit_ctx (cin_credit_ctx),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_last       (res_last),
    .res_credit     (res_credit),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  always #0.5 clk = ~clk;

  // vectors
  logic [87:0] beats [MAX_BEATS];
  logic [67:0] words [MAX_WORDS];
  int          beat_count;
  int          word_count;
  string       case_path;

  // expected packets, in the stream order of their candidates
  int          packet_first [MAX_PACKETS];
  int          packet_length [MAX_PACKETS];
  bit          packet_droppable [MAX_PACKETS];
  bit          packet_sent [MAX_PACKETS];
  bit          packet_done [MAX_PACKETS];
  int          packet_total;
  int          candidates_sent;

  // engine contexts as the top sees them
  bit          ctx_busy [CONTEXTS];
  longint      ctx_free_at [CONTEXTS];
  int          reload_delay = 0;
  bit          ctx_table [CONTEXTS];
  bit          table_in_force;
  bit          tag_busy [256];

  // results
  logic [63:0] received [4];
  int          received_count = 0;
  int          results_done = 0;
  longint      cycle = 0;
  longint      last_progress = 0;
  longint      done_cycle [MAX_PACKETS];
  int          credit_owed = 0;
  int          errors;
  int          failed_checked = 0;
  int          failed_with_metric = 0;
  int          stopped_checked = 0;
  int          stopped_with_metric = 0;

  function automatic void fail(string reason);
    $display("ENGINE FAIL %s: %s", case_path, reason);
    $fatal(1, "engine testbench failed");
  endfunction

  task automatic load_vectors();
    int w;
    if (!$value$plusargs("case=%s", case_path)) begin
      fail("no +case=PATH given");
    end
    // unused lines keep a mark in bits that every vector line has at zero
    for (int i = 0; i < MAX_BEATS; i++) begin
      beats[i] = {88{1'b1}};
    end
    for (int i = 0; i < MAX_WORDS; i++) begin
      words[i] = {68{1'b1}};
    end
    $readmemh({case_path, ".in.hex"}, beats);
    $readmemh({case_path, ".out.hex"}, words);
    beat_count = 0;
    while (beat_count < MAX_BEATS && beats[beat_count][71:67] == 5'd0) begin
      beat_count++;
    end
    word_count = 0;
    while (word_count < MAX_WORDS && words[word_count][67:66] == 2'd0) begin
      word_count++;
    end
    if (beat_count == 0) begin
      fail("no beats read");
    end
    packet_total = 0;
    w = 0;
    while (w < word_count) begin
      packet_first[packet_total] = w;
      packet_droppable[packet_total] = words[w][65];
      while (!words[w][64]) begin
        w++;
        if (w >= word_count) begin
          fail("expected packet without a last word");
        end
      end
      w++;
      packet_length[packet_total] = w - packet_first[packet_total];
      packet_total++;
    end
  endtask

  // packet checks the top would make, a reset marker cuts a packet short
  function automatic bit packet_malformed(int first, output int last, output bit cut);
    int  k_size;
    bit  is_cfg;
    bit  bad;
    int  length;
    is_cfg = beats[first][64];
    bad = 1'b0;
    k_size = 0;
    cut = 1'b0;
    last = first;
    while (!beats[last][65]) begin
      if (last + 1 >= beat_count) begin
        cut = 1'b1;
        break;
      end
      if (beats[last + 1][66]) begin
        cut = 1'b1;
        break;
      end
      last++;
    end
    length = last - first + 1;
    for (int b = first; b <= last; b++) begin
      if (beats[b][64] != is_cfg) begin
        bad = 1'b1;
      end
      if (!is_cfg && beats[b][63:56] != beats[first][63:56]) begin
        bad = 1'b1;
      end
      for (int k = 0; k < 8; k++) begin
        k_size += beats[b][48 + k] ? 0 : 1;
      end
    end
    if (is_cfg) begin
      bad = bad | (length > 64);
    end else begin
      bad = bad | !(length == 16 || length == 32 || length == 64) || k_size < K_MIN || k_size > K_MAX;
    end
    return bad;
  endfunction

  // outputs are judged only once a reset has reached every register
  bit judging = 1'b0;

  task automatic apply_reset();
    judging = 1'b0;
    rst_n <= 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (10) @(posedge clk);
    judging = 1'b1;
  endtask

  task automatic drop_in_flight();
    for (int p = 0; p < packet_total; p++) begin
      if (packet_sent[p] && !packet_done[p]) begin
        if (!packet_droppable[p]) begin
          fail($sformatf("reset drops the result of candidate %0d, which may not be dropped", p));
        end
        packet_done[p] = 1'b1;
        tag_busy[words[packet_first[p]][7:0]] = 1'b0;
      end
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      ctx_busy[c] = 1'b0;
    end
    table_in_force = 1'b0;
    received_count = 0;
    credit_owed = 0;
    buffer_words = 0;
  endtask

  // beat driver
  initial begin
    int  b;
    int  last;
    bit  bad;
    bit  cut;
    int  ctx;
    bit  is_cfg;
    load_vectors();
    table_in_force = 1'b0;
    candidates_sent = 0;
    apply_reset();
    b = 0;
    while (b < beat_count) begin
      if (beats[b][66]) begin
        @(posedge clk);
        drop_in_flight();
        apply_reset();
      end
      bad = packet_malformed(b, last, cut);
      is_cfg = beats[b][64];
      repeat (int'(beats[b][87:72])) @(posedge clk);
      if (is_cfg) begin
        // the copy would overwrite the spare table
        while (1) begin
          bit held;
          held = 1'b0;
          for (int c = 0; c < CONTEXTS; c++) begin
            if (ctx_busy[c] && ctx_table[c] != table_in_force) begin
              held = 1'b1;
            end
          end
          if (!held) begin
            break;
          end
          @(posedge clk);
        end
        ctx = 0;
      end else begin
        while (1) begin
          ctx = -1;
          for (int c = CONTEXTS - 1; c >= 0; c--) begin
            if (!ctx_busy[c] && cycle >= ctx_free_at[c] + reload_delay) begin
              ctx = c;
            end
          end
          if (ctx >= 0 && !tag_busy[beats[b][63:56]]) begin
            break;
          end
          @(posedge clk);
        end
        ctx_busy[ctx] = 1'b1;
        ctx_table[ctx] = table_in_force;
      end
      if (!is_cfg && !cut) begin
        tag_busy[beats[b][63:56]] = 1'b1;
        if (candidates_sent >= packet_total) begin
          fail("more candidates than expected packets");
        end
        packet_sent[candidates_sent] = 1'b1;
        if (words[packet_first[candidates_sent]][7:0] != beats[b][63:56]) begin
          fail($sformatf("expected packet %0d has tag %0h, candidate has %0h", candidates_sent,
                         words[packet_first[candidates_sent]][7:0], beats[b][63:56]));
        end
        candidates_sent++;
      end
      for (int i = b; i <= last; i++) begin
        if (i != b && beats[i][87:72] != 0) begin
          cin_valid <= 1'b0;
          repeat (int'(beats[i][87:72])) @(posedge clk);
        end
        cin_valid <= 1'b1;
        cin_cfg <= beats[i][64];
        cin_last <= beats[i][65];
        cin_error <= beats[i][65] & bad & ~cut;
        cin_ctx <= 2'(ctx);
        cin_llr <= beats[i][47:0];
        cin_frozen <= beats[i][55:48];
        cin_tag <= beats[i][63:56];
        @(posedge clk);
      end
      cin_valid <= 1'b0;
      cin_last <= 1'b0;
      cin_error <= 1'b0;
      if (is_cfg && !bad && !cut) begin
        table_in_force = ~table_in_force;
      end
      b = last + 1;
    end
  end

  // result side, the top's buffer of RES_CREDITS words frees one word every credit_gap cycles
  int credit_gap = 1;
  int credit_timer = 0;
  int buffer_words = 0;

  // with test_mode the reset follows rst_n straight, as in scan capture
  initial begin
    void'($value$plusargs("credit_gap=%d", credit_gap));
    void'($value$plusargs("reload_delay=%d", reload_delay));
    test_mode = $test$plusargs("test_mode");
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    res_credit <= 1'b0;
    if (credit_timer > 0) begin
      credit_timer = credit_timer - 1;
    end
    if (credit_owed > 0 && credit_timer == 0) begin
      res_credit <= 1'b1;
      credit_owed = credit_owed - 1;
      buffer_words = buffer_words - 1;
      credit_timer = credit_gap - 1;
    end
    if (cin_credit && judging) begin
      ctx_busy[cin_credit_ctx] = 1'b0;
      ctx_free_at[cin_credit_ctx] = cycle;
    end
    if (res_valid && judging) begin
      credit_owed = credit_owed + 1;
      buffer_words = buffer_words + 1;
      if (buffer_words > RES_CREDITS) begin
        fail("result word sent without a credit");
      end
      if (received_count >= 4) begin
        fail("result packet longer than four words");
      end
      received[received_count] = res_data;
      received_count++;
      if (res_last) begin
        check_packet();
        received_count = 0;
      end
    end
  end

  task automatic check_packet();
    int  match;
    logic [7:0] tag;
    tag = received[0][7:0];
    match = -1;
    for (int p = 0; p < candidates_sent; p++) begin
      if (match < 0 && packet_sent[p] && !packet_done[p] && words[packet_first[p]][7:0] == tag) begin
        match = p;
      end
    end
    if (match < 0) begin
      fail($sformatf("unexpected result packet with tag %0h, word 0 %016h", tag, received[0]));
    end
    if (packet_length[match] != received_count) begin
      fail($sformatf("candidate %0d (tag %0h): %0d words, expected %0d, word 0 %016h expected %016h",
                     match, tag, received_count, packet_length[match], received[0],
                     words[packet_first[match]][63:0]));
    end
    for (int w = 0; w < received_count; w++) begin
      if (received[w] !== words[packet_first[match] + w][63:0]) begin
        fail($sformatf("candidate %0d (tag %0h) word %0d: %016h, expected %016h", match, tag, w,
                       received[w], words[packet_first[match] + w][63:0]));
      end
    end
    if (!received[0][RES_CRC_OK_BIT] && !received[0][RES_MALFORMED_BIT]) begin
      if (received[0][RES_ET_BIT]) begin
        stopped_checked++;
        stopped_with_metric += int'(received[0][RES_PM_LSB +: PM_W] != '0);
      end else begin
        failed_checked++;
        failed_with_metric += int'(received[0][RES_PM_LSB +: PM_W] != '0);
      end
    end
    packet_done[match] = 1'b1;
    tag_busy[tag] = 1'b0;
    done_cycle[results_done] = cycle;
    results_done++;
    last_progress = cycle;
  endtask

  // end of run
  initial begin
    int window_first;
    int window_last;
    forever begin
      @(posedge clk);
      if (cycle - last_progress > WATCHDOG) begin
        fail($sformatf("no result for %0d cycles, %0d of %0d packets done", WATCHDOG, results_done, packet_total));
      end
      if (candidates_sent == packet_total && packet_total > 0) begin
        bit all_done;
        all_done = 1'b1;
        for (int p = 0; p < packet_total; p++) begin
          all_done = all_done & packet_done[p];
        end
        if (all_done) begin
          repeat (20) @(posedge clk);
          if (res_valid) begin
            fail("extra result word after the last expected packet");
          end
          // all four contexts stay loaded from the fourth result until the last candidate is loaded
          window_first = CONTEXTS - 1;
          window_last = results_done - CONTEXTS - 1;
          if (window_last - window_first >= 8) begin
            $display("ENGINE cycles_per_candidate %0d (results %0d to %0d of %s)",
                     (done_cycle[window_last] - done_cycle[window_first]) / (window_last - window_first),
                     window_first + 1, window_last + 1, case_path);
          end
          // the second generation of one engine's contexts, as a window of 24 results over six engines sees it
          if (results_done >= 2 * CONTEXTS) begin
            $display("ENGINE generation_cycles_per_candidate %0d (results %0d to %0d)",
                     (done_cycle[2 * CONTEXTS - 1] - done_cycle[CONTEXTS - 1]) / CONTEXTS, CONTEXTS, 2 * CONTEXTS);
          end
          $display("ENGINE metric checked on %0d failed candidates (%0d not 0) and %0d early-terminated (%0d not 0)",
                   failed_checked, failed_with_metric, stopped_checked, stopped_with_metric);
          $display("ENGINE PASS %s: %0d packets in %0d cycles", case_path, results_done, cycle);
          $finish;
        end
      end
    end
  end

endmodule
