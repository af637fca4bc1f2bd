// engine model for the top-logic unit bench: answers each candidate with a result packet after a delay
module pdec_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cin_valid,
  input  logic        cin_cfg,
  input  logic        cin_error,
  input  logic [1:0]  cin_ctx,
  input  logic [47:0] cin_llr,
  input  logic [7:0]  cin_frozen,
  input  logic [7:0]  cin_tag,
  input  logic        cin_last,
  output logic        cin_credit,
  output logic [1:0]  cin_credit_ctx,
  output logic        res_valid,
  output logic [63:0] res_data,
  output logic        res_last,
  input  logic        res_credit,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  int engine_id;
  int delay_base;

  initial begin
    string name;
    name = $sformatf("%m");
    engine_id = -1;
    for (int i = 0; i + 9 < name.len(); i++)
      if (name.substr(i, i + 8) == "u_engine_") engine_id = int'(name.getc(i + 9)) - 48;
    delay_base = 200;
    void'($value$plusargs("model_delay=%d", delay_base));
  end

  // order-dependent model of the scan chains, so that the bench can check the stitching
  assign scan_out = scan_in * 8'd3 + 8'(engine_id);

  // reset: pin stage and unit stage
  logic pin_rst_n_q, pin_rst_n, unit_rst_n_q, unit_rst_n, reset;
  always_ff @(posedge clk) pin_rst_n_q <= rst_n;
  assign pin_rst_n = test_mode ? rst_n : pin_rst_n_q;
  always_ff @(posedge clk) unit_rst_n_q <= pin_rst_n;
  assign unit_rst_n = test_mode ? pin_rst_n : unit_rst_n_q;
  assign reset = ~unit_rst_n;

  // pin registers
  logic        v_q, cfg_q, err_q, last_q, rescr_q;
  logic [1:0]  ctx_q;
  logic [47:0] llr_q;
  logic [7:0]  frz_q, tag_q;
  always_ff @(posedge clk) begin
    if (reset) begin
      v_q <= 0;
      rescr_q <= 0;
    end else begin
      v_q <= cin_valid;
      rescr_q <= res_credit;
    end
    cfg_q <= cin_cfg;
    err_q <= cin_error;
    last_q <= cin_last;
    ctx_q <= cin_ctx;
    llr_q <= cin_llr;
    frz_q <= cin_frozen;
    tag_q <= cin_tag;
  end

  // configuration tables
  logic [15:0] rnti [2][8];
  logic        en   [2][8];
  logic        et   [2];
  logic        in_force;
  logic        cfg_open;

  // contexts: 0 idle, 1 receiving, 2 decoding, 3 queued, 4 sending
  int          state [4];
  logic [7:0]  ctag [4];
  int          beats [4];
  int          kcnt [4];
  logic        ctable [4];
  logic        cbad [4];
  int          timer [4];
  int          done_q [$];

  int          credits;
  int          send_ctx;
  int          send_word;
  int          send_words;
  int          words_sent_total;

  function automatic logic [63:0] word_of(int c, int j);
    logic [63:0] w;
    int words;
    w = '0;
    words = cbad[c] ? 0 : 1 + (int'(ctag[c]) % 3);
    if (j == 0) begin
      w[7:0] = ctag[c];
      if (cbad[c]) begin
        w[9:8] = 2'd3;
        w[23] = 1'b1;
      end else begin
        w[9:8] = beats[c] == 16 ? 2'd0 : beats[c] == 32 ? 2'd1 : 2'd2;
        w[17:10] = kcnt[c][7:0];
        w[18] = 1'b1;
        w[22] = et[ctable[c]];
      end
      w[25:24] = words[1:0];
    end else begin
      w[15:0] = rnti[ctable[c]][0];
      w[16] = en[ctable[c]][0];
      w[32:17] = rnti[ctable[c]][1];
      w[33] = en[ctable[c]][1];
      w[34] = et[ctable[c]];
      w[49:48] = j[1:0];
      w[51:50] = 2'(c);
      w[54:52] = 3'(engine_id);
      w[63:56] = ctag[c];
    end
    return w;
  endfunction

  function automatic int zeros(logic [7:0] f);
    int z = 0;
    for (int i = 0; i < 8; i++) z += f[i] ? 0 : 1;
    return z;
  endfunction

  bit seen_reset = 0;
  int reset_run = 0;

  // a random start can pulse the reset briefly, so only a long one counts
  always @(posedge clk) begin
    reset_run = reset ? reset_run + 1 : 0;
    if (reset_run >= 3) seen_reset = 1;
    if (reset || !seen_reset) begin
      for (int t = 0; t < 2; t++) begin
        for (int e = 0; e < 8; e++) begin
          rnti[t][e] = 0;
          en[t][e] = 0;
        end
        et[t] = 0;
      end
      in_force = 0;
      cfg_open = 0;
      for (int c = 0; c < 4; c++) state[c] = 0;
      done_q = {};
      credits = 8;
      send_ctx = -1;
      res_valid <= 0;
      cin_credit <= 0;
      cin_credit_ctx <= 0;
      res_last <= 0;
      res_data <= 0;
    end else begin
      int cr;
      cr = credits + (rescr_q ? 1 : 0);
      if (cr > 8) $error("engine model %0d: more than 8 result credits", engine_id);

      // beats
      if (v_q && cfg_q) begin
        int addr;
                if (!cfg_open) begin
          for (int c = 0; c < 4; c++)
            if (state[c] != 0 && ctable[c] == !in_force)
              $error("engine model %0d: configuration overwrites table %0d used by context %0d", engine_id, !in_force, c);
          for (int e = 0; e < 8; e++) begin
            rnti[!in_force][e] = rnti[in_force][e];
            en[!in_force][e] = en[in_force][e];
          end
          et[!in_force] = et[in_force];
        end
        addr = int'(llr_q[3:0]);
        if (addr < 8) begin
          rnti[!in_force][addr] = llr_q[19:4];
          en[!in_force][addr] = llr_q[20];
        end else if (addr == 8) begin
          et[!in_force] = llr_q[4];
        end
        cfg_open = !last_q;
        if (last_q && !err_q) in_force = !in_force;
      end else if (v_q) begin
        if (state[ctx_q] == 0) begin
          if (cfg_open) $error("engine model %0d: candidate inside a configuration packet", engine_id);
          state[ctx_q] = 1;
          ctag[ctx_q] = tag_q;
          beats[ctx_q] = 0;
          kcnt[ctx_q] = 0;
          ctable[ctx_q] = in_force;
        end else if (state[ctx_q] != 1) begin
          $error("engine model %0d: beat for busy context %0d", engine_id, ctx_q);
        end
        if (beats[ctx_q] < 64) kcnt[ctx_q] += zeros(frz_q);
        beats[ctx_q] += 1;
        if (last_q) begin
          cbad[ctx_q] = err_q;
          state[ctx_q] = 2;
          timer[ctx_q] = delay_base + ((int'(ctag[ctx_q]) * 37 + ctx_q * 11 + engine_id * 7) % delay_base);
          if (ctag[ctx_q][7:6] == 2'b11) timer[ctx_q] = timer[ctx_q] * 6;
        end
      end

      // decoding time
      for (int c = 0; c < 4; c++) begin
        if (state[c] == 2) begin
          if (timer[c] == 0) begin
            state[c] = 3;
            done_q.push_back(c);
          end else begin
            timer[c] -= 1;
          end
        end
      end

      // result port
      cin_credit <= 0;
      res_valid <= 0;
      if (send_ctx < 0 && done_q.size() > 0) begin
        int c;
        c = done_q.pop_front();
        state[c] = 4;
        send_ctx = c;
        send_word = 0;
        send_words = 1 + (cbad[c] ? 0 : 1 + (int'(ctag[c]) % 3));
      end
      // random gaps inside a packet, so that the merger waits for words
      if (send_ctx >= 0 && cr > 0 && $urandom_range(3) != 0) begin
        res_valid <= 1;
        res_data <= word_of(send_ctx, send_word);
        res_last <= send_word == send_words - 1;
        cr -= 1;
        send_word += 1;
        if (send_word == send_words) begin
          cin_credit <= 1;
          cin_credit_ctx <= 2'(send_ctx);
          state[send_ctx] = 0;
          send_ctx = -1;
        end
      end
      credits = cr;
    end
  end

endmodule
