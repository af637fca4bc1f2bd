module eng_result
  import pdec_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  input  logic                 res_credit,

  input  logic                 result_valid,
  input  logic [1:0]           result_ctx,
  input  logic [63:0]          result_status,
  input  logic [2:0][63:0]     result_payload,
  input  logic [1:0]           result_words,
  output logic                 result_taken,

  output logic                 res_valid,
  output logic [63:0]          res_data,
  output logic                 res_last,
  output logic                 cin_credit,
  output logic [1:0]           cin_credit_ctx,
  output logic                 free_valid,
  output logic [1:0]           free_ctx
);

  logic            credit_pin;
  logic [3:0]      credits;
  logic [1:0]      index;
  logic            send;
  logic            send_last;
  logic [1:0]      res_ctx;
  logic [63:0]     word;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_pin <= 1'b0;
    end else begin
      credit_pin <= res_credit;
    end
  end

  // the words are sent straight from the traceback's result registers, which hold until the last one
  assign send = result_valid & (credits != 4'd0);
  assign send_last = index == result_words;
  assign result_taken = send & send_last;
  assign word = (index == 2'd0) ? result_status : (index == 2'd1) ? result_payload[0] : (index == 2'd2) ? result_payload[1] : result_payload[2];

  always_ff @(posedge clk) begin
    if (reset) begin
      index <= 2'd0;
      credits <= 4'(RES_CREDITS);
    end else begin
      credits <= credits - {3'd0, send} + {3'd0, credit_pin};
      if (send) begin
        index <= send_last ? 2'd0 : index + 2'd1;
      end
    end
  end

  // port registers, the context is freed from a copy so that the port flops drive the pins alone
  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
      cin_credit <= 1'b0;
      cin_credit_ctx <= 2'd0;
      free_valid <= 1'b0;
      free_ctx <= 2'd0;
    end else begin
      res_valid <= send;
      res_last <= send & send_last;
      cin_credit <= res_valid & res_last;
      cin_credit_ctx <= res_ctx;
      free_valid <= res_valid & res_last;
      free_ctx <= res_ctx;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      res_data <= word;
      res_ctx <= result_ctx;
    end
  end

  // assertions hold from the first reset on, because gate simulation starts from random register values
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end

  credits_bounded : assert property (@(posedge clk) disable iff (reset || !checks_armed) credits <= 4'(RES_CREDITS));

endmodule
