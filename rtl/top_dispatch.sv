module top_dispatch (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  input  logic                                    beat_valid,
  input  logic                                    beat_first,
  input  logic                                    beat_cfg,
  input  logic                                    beat_error,
  input  logic                                    beat_last,
  input  logic [47:0]                             beat_llr,
  input  logic [7:0]                              beat_frozen,
  input  logic [7:0]                              beat_tag,
  output logic                                    all_busy,
  output logic                                    spare_busy,

  input  logic [pdec_pkg::ENGINES-1:0]            credit_valid,
  input  logic [pdec_pkg::ENGINES-1:0][1:0]       credit_ctx,

  output logic [pdec_pkg::ENGINES-1:0]            bus_valid,
  output logic                                    bus_cfg,
  output logic                                    bus_error,
  output logic [1:0]                              bus_ctx,
  output logic [47:0]                             bus_llr,
  output logic [7:0]                              bus_frozen,
  output logic [7:0]                              bus_tag,
  output logic                                    bus_last
);

  import pdec_pkg::ENGINES;
  import pdec_pkg::CONTEXTS;

  localparam int SLOTS = ENGINES * CONTEXTS;

  logic                            reset;

  logic [SLOTS-1:0]                busy;
  logic [SLOTS-1:0]                slot_table;
  logic                            table_in_force;
  logic [ENGINES-1:0]              packet_engine;
  logic [1:0]                      packet_ctx;

  logic [ENGINES-1:0][2:0]         free_count;
  logic [ENGINES-1:0]              winner;
  logic [ENGINES-1:0][CONTEXTS-1:0] lowest_free;
  logic [SLOTS-1:0]                choice;
  logic [1:0]                      choice_ctx;
  logic                            dispatch_first;
  logic [SLOTS-1:0]                slot_set;
  logic [SLOTS-1:0]                slot_clear;
  logic                            table_toggle;
  logic                            table_gclk;
  logic                            bus_gclk;
  logic [ENGINES-1:0]              valid_next;

  assign reset = ~rst_n;

  // free contexts per engine
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      free_count[e] = 3'd0;
      for (int c = 0; c < CONTEXTS; c++) begin
        free_count[e] = free_count[e] + {2'd0, ~busy[e * CONTEXTS + c]};
      end
    end
  end

  // most free contexts, lower engine on a tie
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      winner[e] = 1'b1;
      for (int other = 0; other < ENGINES; other++) begin
        if (other < e) begin
          if (free_count[e] <= free_count[other]) begin
            winner[e] = 1'b0;
          end
        end else if (other > e) begin
          if (free_count[e] < free_count[other]) begin
            winner[e] = 1'b0;
          end
        end
      end
    end
  end

  // lowest free context of each engine
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      lowest_free[e] = '0;
      for (int c = CONTEXTS - 1; c >= 0; c--) begin
        if (!busy[e * CONTEXTS + c]) begin
          lowest_free[e] = '0;
          lowest_free[e][c] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    choice = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (winner[e]) begin
        choice[e * CONTEXTS +: CONTEXTS] = lowest_free[e];
      end
    end
  end

  always_comb begin
    choice_ctx = 2'd0;
    for (int i = 0; i < SLOTS; i++) begin
      if (choice[i]) begin
        choice_ctx = 2'(i % CONTEXTS);
      end
    end
  end

  // busy and table bits
  assign dispatch_first = beat_valid & beat_first & ~beat_cfg;
  assign slot_set = dispatch_first ? choice : '0;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        slot_clear[e * CONTEXTS + c] = credit_valid[e] & (credit_ctx[e] == 2'(c));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= '0;
    end else begin
      busy <= (busy & ~slot_clear) | slot_set;
    end
  end

  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (dispatch_first | reset),
    .test_enable (scan_en),
    .gclk        (table_gclk)
  );

  always_ff @(posedge table_gclk) begin
    if (reset) begin
      slot_table <= '0;
      packet_engine <= '0;
      packet_ctx <= 2'd0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (slot_set[i]) begin
          slot_table[i] <= table_in_force;
        end
      end
      packet_engine <= winner;
      packet_ctx <= choice_ctx;
    end
  end

  // a configuration packet switches tables at its last beat unless malformed
  assign table_toggle = beat_valid & beat_cfg & beat_last & ~beat_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      table_in_force <= 1'b0;
    end else if (table_toggle) begin
      table_in_force <= ~table_in_force;
    end
  end

  assign all_busy = &busy;
  assign spare_busy = |(busy & (slot_table ^ {SLOTS{table_in_force}}));

  // candidate bus register
  always_comb begin
    if (!beat_valid) begin
      valid_next = '0;
    end else if (beat_cfg) begin
      valid_next = '1;
    end else if (beat_first) begin
      valid_next = winner;
    end else begin
      valid_next = packet_engine;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bus_valid <= '0;
    end else begin
      bus_valid <= valid_next;
    end
  end

  clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gclk        (bus_gclk)
  );

  always_ff @(posedge bus_gclk) begin
    bus_cfg <= beat_cfg;
    bus_error <= beat_last & beat_error;
    bus_ctx <= beat_first ? choice_ctx : packet_ctx;
    bus_llr <= beat_llr;
    bus_frozen <= beat_frozen;
    bus_tag <= beat_tag;
    bus_last <= beat_last;
  end

  // assertions
  logic packet_slot_busy;
  logic bus_candidate;

  always_comb begin
    packet_slot_busy = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      if (packet_engine[e]) begin
        packet_slot_busy = busy[e * CONTEXTS + int'(packet_ctx)];
      end
    end
  end

  assign bus_candidate = (bus_valid != '0) & ~bus_cfg;

  // assertions hold from the first reset on, because gate simulation starts from random register values
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  first_beat_to_free_slot : assert property (@(posedge clk) disable iff (reset || !checks_armed) dispatch_first |-> (choice & busy) == '0 && $onehot(choice));
  later_beat_to_own_slot : assert property (@(posedge clk) disable iff (reset || !checks_armed) beat_valid && !beat_first && !beat_cfg |-> packet_slot_busy);
  credit_for_busy_slot : assert property (@(posedge clk) disable iff (reset || !checks_armed) (slot_clear & ~busy) == '0);
  candidate_to_one_engine : assert property (@(posedge clk) disable iff (reset || !checks_armed) bus_candidate |-> $onehot(bus_valid));
  configuration_to_all : assert property (@(posedge clk) disable iff (reset || !checks_armed) (bus_valid != '0) && bus_cfg |-> (&bus_valid));
  one_packet_on_bus : assert property (@(posedge clk) disable iff (reset || !checks_armed) $past(bus_candidate && !bus_last) && (bus_valid != '0) |-> !bus_cfg && bus_valid == $past(bus_valid) && bus_ctx == $past(bus_ctx));

endmodule
