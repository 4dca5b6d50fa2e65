// Simulation model of the ASAP7 buffer
module BUFx6f_ASAP7_75t_SL (
  input A,
  output Y
);

  assign Y = A;

endmodule
