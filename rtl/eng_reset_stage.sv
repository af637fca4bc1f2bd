module eng_reset_stage (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic reset_in,
  output logic reset
);

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= reset_in;
  end

  // scan patterns drive the reset straight from the pin
  assign reset = test_mode ? ~rst_n : reset_q;

endmodule
