// Simulation model of the ASAP7 two-input NAND
module NAND2x1_ASAP7_75t_SL (
  input A,
  input B,
  output Y
);

  assign Y = ~(A & B);

endmodule
