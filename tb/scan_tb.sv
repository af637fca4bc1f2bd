module scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // bits shifted beyond the longest chain, so that every chain shows its pattern arriving
  localparam int EXTRA = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // device, chain lengths and probes on every scan flip-flop in chain order
  `include "scan_device.svh"

  always #5 clk = ~clk;

  int longest = 0;
  int shortest = 0;
  int first [CHAINS];
  bit pattern_a [CHAINS][$];
  bit pattern_b [CHAINS][$];
  logic [0:FLOPS-1] loaded;
  logic [0:FLOPS-1] before_d;
  logic [0:FLOPS-1] before_q;
  logic [0:FLOPS-1] clocked;
  logic [0:FLOPS-1] captured;
  int errors = 0;
  int unknown_captures = 0;
  int clocked_count = 0;

  task automatic mismatch(input string what);
    errors = errors + 1;
    if (errors <= 10) begin
      $error("SCAN %s", what);
    end
  endtask

  // one shift: new bits in on the falling edge, scan_out read on the next falling edge
  task automatic shift(input int step, ref bit pattern [CHAINS][$]);
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain].push_back(1'($urandom));
      scan_in[chain] = pattern[chain][step];
    end
    @(posedge clk);
    @(negedge clk);
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      first[chain] = (chain == 0) ? 0 : first[chain - 1] + LENGTH[chain - 1];
      longest = (LENGTH[chain] > longest) ? LENGTH[chain] : longest;
      shortest = (chain == 0 || LENGTH[chain] < shortest) ? LENGTH[chain] : shortest;
    end
    @(negedge clk);

    // first shift: pattern A arrives at scan_out after exactly the chain length
    for (int step = 0; step < longest + EXTRA; step++) begin
      shift(step, pattern_a);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (step + 1 >= LENGTH[chain] && scan_out[chain] !== pattern_a[chain][step + 1 - LENGTH[chain]]) begin
          mismatch($sformatf("chain %0d: shift %0d of pattern A reads %b, expected bit %0d", chain, step + 1,
                             scan_out[chain], step + 1 - LENGTH[chain]));
        end
      end
    end

    // every flip-flop holds its bit of A, inverted where the chain table says so
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        int index;
        index = first[chain] + position;
        loaded[index] = pattern_a[chain][longest + EXTRA - 1 - position] ^ INVERTED[index];
        if (~probe_qn[index] !== loaded[index]) begin
          mismatch($sformatf("chain %0d position %0d holds %b after shifting, expected %b", chain, position,
                             ~probe_qn[index], loaded[index]));
        end
      end
    end

    // one capture cycle: every flip-flop whose clock pulses takes its D
    scan_en = 1'b0;
    #1;
    before_d = probe_d;
    before_q = ~probe_qn;
    @(posedge clk);
    #1;
    clocked = probe_clk;
    @(negedge clk);
    for (int index = 0; index < FLOPS; index++) begin
      if (clocked[index] === 1'b1) begin
        captured[index] = before_d[index];
        clocked_count = clocked_count + 1;
      end else if (clocked[index] === 1'b0) begin
        captured[index] = before_q[index];
      end else begin
        captured[index] = 1'bx;
      end
      if ($isunknown(captured[index])) begin
        unknown_captures = unknown_captures + 1;
      end
      if (~probe_qn[index] !== captured[index]) begin
        mismatch($sformatf("flip-flop %0d holds %b after the capture, expected %b (clock %b)", index,
                           ~probe_qn[index], captured[index], clocked[index]));
      end
    end

    // second shift: the response leaves first, then pattern B arrives after the chain length
    scan_en = 1'b1;
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int index;
      index = first[chain] + LENGTH[chain] - 1;
      if (scan_out[chain] !== (captured[index] ^ INVERTED[index])) begin
        mismatch($sformatf("chain %0d: the response starts with %b, expected %b", chain, scan_out[chain],
                           captured[index] ^ INVERTED[index]));
      end
    end
    for (int step = 0; step < longest + EXTRA; step++) begin
      shift(step, pattern_b);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int out_step;
        int index;
        logic expected;
        out_step = step + 1;
        if (out_step < LENGTH[chain]) begin
          index = first[chain] + LENGTH[chain] - 1 - out_step;
          expected = captured[index] ^ INVERTED[index];
        end else begin
          expected = pattern_b[chain][out_step - LENGTH[chain]];
        end
        if (scan_out[chain] !== expected) begin
          mismatch($sformatf("chain %0d: shift %0d after the capture reads %b, expected %b", chain, out_step,
                             scan_out[chain], expected));
        end
      end
    end

    if (errors > 0) begin
      $display("SCAN FAIL %0d mismatches over %0d chains of %0d to %0d flip-flops", errors, CHAINS, shortest, longest);
    end else begin
      $display("SCAN PASS %0d chains of %0d to %0d flip-flops, %0d in all: pattern out after the chain length, capture of %0d clocked flip-flops (%0d unknown) shifted out, second pattern out after the chain length",
               CHAINS, shortest, longest, FLOPS, clocked_count, unknown_captures);
    end
    $finish;
  end

endmodule
