module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // the handshake outputs are known at most 8 cycles after the first edge that samples rst_n low
  localparam int RESET_ACTS = 8;
  localparam int RESET_CYCLES = 12;
  localparam int MID_RESET_CYCLES = 6;
  localparam int ENGINES = 6;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [47:0] in_llr = 'x;
  logic [7:0] in_frozen = 'x;
  logic [7:0] in_tag = 'x;
  logic in_cfg = 1'bx;
  logic in_last = 1'bx;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [63:0] out_data;
  logic out_last;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = 'x;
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

  // engine ports as the top sees them
  logic [ENGINES-1:0] engine_credit;
  logic [ENGINES-1:0] engine_res_valid;
  logic [ENGINES-1:0] engine_res_last;

  assign engine_credit = {dut.u_engine_5.cin_credit, dut.u_engine_4.cin_credit, dut.u_engine_3.cin_credit,
                          dut.u_engine_2.cin_credit, dut.u_engine_1.cin_credit, dut.u_engine_0.cin_credit};
  assign engine_res_valid = {dut.u_engine_5.res_valid, dut.u_engine_4.res_valid, dut.u_engine_3.res_valid,
                             dut.u_engine_2.res_valid, dut.u_engine_1.res_valid, dut.u_engine_0.res_valid};
  assign engine_res_last = {dut.u_engine_5.res_last, dut.u_engine_4.res_last, dut.u_engine_3.res_last,
                            dut.u_engine_2.res_last, dut.u_engine_1.res_last, dut.u_engine_0.res_last};

  always #0.5 clk = ~clk;

  // settings
  int cycles = 20000;
  int mid_reset_at = 10000;
  int valid_percent = 80;
  int ready_percent = 75;

  // beats of the packet being sent
  logic [47:0] beat_llr [64];
  logic [7:0] beat_frozen [64];
  int beat_total = 0;
  int beat_index = 0;
  logic [7:0] packet_tag = '0;
  bit packet_cfg = 1'b0;
  bit in_reset = 1'b1;
  bit beat_taken = 1'b0;

  always @(posedge clk) begin
    beat_taken = in_valid && in_ready;
  end

  // figures
  int cycle = 0;
  int checked_cycles = 0;
  int unknown_cycles = 0;
  int packets_sent = 0;
  int results = 0;
  int credits = 0;
  logic [ENGINES-1:0] engines_seen = '0;

  function automatic bit chance(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  // a candidate of 16, 32 or 64 beats with K between 36 and 164, a configuration packet, or a
  // candidate of a wrong length
  task automatic new_packet();
    int kind;
    int length;
    int code_bits;
    int info_left;
    kind = $urandom % 10;
    packet_tag = 8'($urandom);
    packet_cfg = 1'b0;
    if (kind < 7) begin
      length = 16 << ((($urandom % 4) + 1) / 2);
      code_bits = 8 * length;
      info_left = 36 + int'($urandom % (((code_bits < 164) ? code_bits : 164) - 35));
      for (int beat = 0; beat < length; beat++) begin
        beat_llr[beat] = {$urandom, $urandom};
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          if (int'($urandom % (code_bits - 8 * beat - bit_index)) < info_left) begin
            beat_frozen[beat][bit_index] = 1'b0;
            info_left = info_left - 1;
          end else begin
            beat_frozen[beat][bit_index] = 1'b1;
          end
        end
      end
    end else if (kind < 9) begin
      packet_cfg = 1'b1;
      length = 1 + int'($urandom % 9);
      for (int beat = 0; beat < length; beat++) begin
        beat_llr[beat] = {$urandom, $urandom};
        beat_frozen[beat] = 8'($urandom);
      end
    end else begin
      length = 1 + int'($urandom % 40);
      for (int beat = 0; beat < length; beat++) begin
        beat_llr[beat] = {$urandom, $urandom};
        beat_frozen[beat] = 8'($urandom);
      end
    end
    beat_total = length;
    beat_index = 0;
    packets_sent = packets_sent + 1;
  endtask

  task automatic random_data();
    in_llr = {$urandom, $urandom};
    in_frozen = 8'($urandom);
    in_tag = 8'($urandom);
    in_cfg = 1'($urandom);
    in_last = 1'($urandom);
    scan_in = 8'($urandom);
  endtask

  task automatic unknown_data();
    in_llr = 'x;
    in_frozen = 'x;
    in_tag = 'x;
    in_cfg = 1'bx;
    in_last = 1'bx;
    scan_in = 'x;
  endtask

  // inputs change on the falling edge
  task automatic drive();
    if (in_reset) begin
      in_valid = 1'b0;
      out_ready = chance(ready_percent);
      unknown_data();
      return;
    end
    if (beat_taken) begin
      beat_index = beat_index + 1;
      in_valid = 1'b0;
    end
    if (!in_valid) begin
      if (beat_index == beat_total) begin
        new_packet();
      end
      if (chance(valid_percent)) begin
        in_valid = 1'b1;
        in_llr = beat_llr[beat_index];
        in_frozen = beat_frozen[beat_index];
        in_tag = packet_tag;
        in_cfg = packet_cfg;
        in_last = (beat_index == beat_total - 1);
        scan_in = 8'($urandom);
      end else begin
        random_data();
      end
    end
    out_ready = chance(ready_percent);
  endtask

  // control outputs, sampled on the falling edge
  task automatic judge();
    checked_cycles = checked_cycles + 1;
    if ($isunknown({in_ready, out_valid, out_last, engine_credit, engine_res_valid, engine_res_last})) begin
      unknown_cycles = unknown_cycles + 1;
      if (unknown_cycles <= 5) begin
        $error("XCHECK unknown control output at cycle %0d: in_ready %b out_valid %b out_last %b cin_credit %b res_valid %b res_last %b",
               cycle, in_ready, out_valid, out_last, engine_credit, engine_res_valid, engine_res_last);
      end
      return;
    end
    if (out_valid && $isunknown(out_data)) begin
      unknown_cycles = unknown_cycles + 1;
      if (unknown_cycles <= 5) begin
        $error("XCHECK unknown result word at cycle %0d: %h", cycle, out_data);
      end
    end
    if (out_valid && out_ready && out_last) begin
      results = results + 1;
    end
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (engine_credit[engine]) begin
        credits = credits + 1;
      end
      if (engine_res_valid[engine]) begin
        engines_seen[engine] = 1'b1;
      end
    end
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("mid_reset_at=%d", mid_reset_at));

    // reset with every data input unknown
    rst_n = 1'b0;
    for (cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      if (cycle == RESET_CYCLES) begin
        rst_n = 1'b1;
        in_reset = 1'b0;
      end
      if (cycle == mid_reset_at) begin
        rst_n = 1'b0;
        in_reset = 1'b1;
        beat_total = 0;
        beat_index = 0;
      end
      if (cycle == mid_reset_at + MID_RESET_CYCLES) begin
        rst_n = 1'b1;
        in_reset = 1'b0;
      end
      drive();
      if (cycle > RESET_ACTS) begin
        judge();
      end
    end

    if (unknown_cycles > 0) begin
      $display("XCHECK FAIL %0d of %0d cycles with an unknown control output or result word", unknown_cycles, checked_cycles);
    end else if (results == 0 || engines_seen != '1) begin
      $display("XCHECK FAIL too little activity: %0d results, engines with results %b", results, engines_seen);
      $error("XCHECK too little activity");
    end else begin
      $display("XCHECK PASS %0d cycles checked, no unknown control output; %0d packets in, %0d results out, %0d credits, all %0d engines returned results",
               checked_cycles, packets_sent, results, credits, ENGINES);
    end
    $finish;
  end

endmodule
