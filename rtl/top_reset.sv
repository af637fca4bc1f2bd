module top_reset (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n,
  output logic spine_rst_n,
  output logic west_rst_n
);

  logic sync_rst_n;
  logic synced_rst_n;
  logic west_stage_1;
  logic west_stage_2;

  sync_2ff u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (sync_rst_n)
  );

  reset_bypass u_bypass (
    .test_mode   (test_mode),
    .rst_n_pin   (rst_n),
    .rst_n_stage (sync_rst_n),
    .rst_n_out   (synced_rst_n)
  );

  top_reset_stage u_common (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_n_in  (synced_rst_n),
    .rst_n_out (spine_rst_n)
  );

  // three stages here match the spine, engine pin and engine unit stages
  top_reset_stage u_west_1 (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_n_in  (spine_rst_n),
    .rst_n_out (west_stage_1)
  );

  top_reset_stage u_west_2 (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_n_in  (west_stage_1),
    .rst_n_out (west_stage_2)
  );

  top_reset_stage u_west_3 (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_n_in  (west_stage_2),
    .rst_n_out (west_rst_n)
  );

endmodule
