// Output mux of one DDR lane, selected by dac_clk
module felg_ddr_out (
  input logic sel,
  input logic d_rise,
  input logic d_fall,
  output logic q
);

  logic sel_n;

  // The third product term (d_rise & d_fall) covers the select edge, so a lane
  // that keeps its level across a bit boundary shows no glitch at the pin.
  INVx1_ASAP7_75t_L u_inv (
    .A(sel),
    .Y(sel_n)
  );

  AO222x2_ASAP7_75t_L u_mux (
    .A1(d_fall),
    .A2(sel),
    .B1(d_rise),
    .B2(sel_n),
    .C1(d_fall),
    .C2(d_rise),
    .Y(q)
  );

endmodule
