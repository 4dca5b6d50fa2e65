// Simulation model of the ASAP7 inverter
module INVx3_ASAP7_75t_SL (
  input A,
  output Y
);

  assign Y = ~A;

endmodule
