// simulation model of the kit's inverter that the reset bypass instantiates
module INVx1_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule
