module top_reset_stage (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n_in;
  end

  // scan drives the reset straight from the pin
  reset_bypass u_bypass (
    .test_mode   (test_mode),
    .rst_n_pin   (rst_n_in),
    .rst_n_stage (rst_n_q),
    .rst_n_out   (rst_n_out)
  );

endmodule
