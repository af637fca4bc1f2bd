// Test-mode bypass of one reset stage, built from two cells of the kit so that synthesis cannot
// merge it with its neighbours: with test_mode at 0 the pin's reset meets an AND gate held at 0,
// and only the stage's register passes.
module reset_bypass (
  input  logic test_mode,
  input  logic rst_n_pin,
  input  logic rst_n_stage,
  output logic rst_n_out
);

  logic test_mode_n;

  INVx1_ASAP7_75t_R u_invert (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1 (test_mode),
    .A2 (rst_n_pin),
    .B1 (test_mode_n),
    .B2 (rst_n_stage),
    .Y  (rst_n_out)
  );

endmodule
