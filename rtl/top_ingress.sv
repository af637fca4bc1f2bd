module top_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [47:0] in_llr,
  input  logic [7:0]  in_frozen,
  input  logic [7:0]  in_tag,
  input  logic        in_cfg,
  input  logic        in_last,

  input  logic        all_busy,
  input  logic        spare_busy,

  output logic        beat_valid,
  output logic        beat_first,
  output logic        beat_cfg,
  output logic        beat_error,
  output logic        beat_last,
  output logic [47:0] beat_llr,
  output logic [7:0]  beat_frozen,
  output logic [7:0]  beat_tag
);

  import pdec_pkg::K_MIN;
  import pdec_pkg::K_MAX;
  import pdec_pkg::BEATS_MAX;

  logic        reset;

  logic        head_valid;
  logic [47:0] head_llr;
  logic [7:0]  head_frozen;
  logic [7:0]  head_tag;
  logic        head_cfg;
  logic        head_last;

  logic        skid_valid;
  logic [47:0] skid_llr;
  logic [7:0]  skid_frozen;
  logic [7:0]  skid_tag;
  logic        skid_cfg;
  logic        skid_last;

  logic        in_packet;
  logic        packet_cfg;
  logic [7:0]  packet_tag;
  logic [6:0]  beat_count;
  logic [9:0]  k_count;
  logic        changed;

  logic        push;
  logic        pop;
  logic        hold;
  logic        head_load;
  logic        skid_valid_next;
  logic        head_gclk;
  logic        skid_gclk;

  logic        change_now;
  logic        changed_total;
  logic [6:0]  count_before;
  logic [9:0]  k_before;
  logic [3:0]  k_beat;
  logic [9:0]  k_total;
  logic        count_good;
  logic        k_good;
  logic        malformed;

  assign reset = ~rst_n;

  // two-beat buffer
  assign push = in_valid & in_ready;
  assign head_load = ~head_valid | pop;
  assign skid_valid_next = head_valid & ~pop & (skid_valid | push);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= skid_valid | push;
      end
      skid_valid <= skid_valid_next;
      in_ready <= ~skid_valid_next;
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load & (skid_valid | in_valid)),
    .test_enable (scan_en),
    .gclk        (head_gclk)
  );

  always_ff @(posedge head_gclk) begin
    if (skid_valid) begin
      head_llr <= skid_llr;
      head_frozen <= skid_frozen;
      head_tag <= skid_tag;
      head_cfg <= skid_cfg;
      head_last <= skid_last;
    end else begin
      head_llr <= in_llr;
      head_frozen <= in_frozen;
      head_tag <= in_tag;
      head_cfg <= in_cfg;
      head_last <= in_last;
    end
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gclk        (skid_gclk)
  );

  always_ff @(posedge skid_gclk) begin
    skid_llr <= in_llr;
    skid_frozen <= in_frozen;
    skid_tag <= in_tag;
    skid_cfg <= in_cfg;
    skid_last <= in_last;
  end

  // first beat waits for a free context or a free table
  assign beat_first = ~in_packet;
  assign hold = beat_first & (head_cfg ? spare_busy : all_busy);
  assign pop = head_valid & ~hold;

  // packet checks
  assign beat_cfg = beat_first ? head_cfg : packet_cfg;
  assign change_now = ~beat_first & ((head_cfg != packet_cfg) | (~packet_cfg & (head_tag != packet_tag)));
  assign changed_total = (changed & ~beat_first) | change_now;
  assign count_before = beat_first ? 7'd0 : beat_count;
  assign k_before = beat_first ? 10'd0 : k_count;

  always_comb begin
    k_beat = 4'd0;
    for (int i = 0; i < 8; i++) begin
      k_beat = k_beat + {3'd0, ~head_frozen[i]};
    end
  end

  assign k_total = k_before + {6'd0, k_beat};
  assign count_good = (count_before == 7'd15) | (count_before == 7'd31) | (count_before == 7'd63);
  assign k_good = (k_total >= 10'(K_MIN)) & (k_total <= 10'(K_MAX));

  always_comb begin
    if (beat_cfg) begin
      malformed = changed_total | (count_before >= 7'(BEATS_MAX));
    end else begin
      malformed = changed_total | ~count_good | ~k_good;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_packet <= 1'b0;
      packet_cfg <= 1'b0;
      packet_tag <= 8'd0;
      beat_count <= 7'd0;
      k_count <= 10'd0;
      changed <= 1'b0;
    end else if (pop) begin
      in_packet <= ~head_last;
      packet_cfg <= beat_cfg;
      if (beat_first) begin
        packet_tag <= head_tag;
      end
      changed <= changed_total;

      // beats past the 64th only keep the count saturated
      if (count_before < 7'(BEATS_MAX)) begin
        beat_count <= count_before + 7'd1;
        k_count <= k_total;
      end
    end
  end

  assign beat_valid = pop;
  assign beat_error = head_last & malformed;
  assign beat_last = head_last;
  assign beat_llr = head_llr;
  assign beat_frozen = head_frozen;
  assign beat_tag = head_tag;

  // assertions hold from the first reset on, because gate simulation starts from random register values
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  // assertions
  no_accept_in_reset : assert property (@(posedge clk) reset |=> !in_ready);
  ready_only_with_room : assert property (@(posedge clk) disable iff (reset || !checks_armed) in_ready |-> !skid_valid);
  skid_behind_head : assert property (@(posedge clk) disable iff (reset || !checks_armed) skid_valid |-> head_valid);

endmodule
