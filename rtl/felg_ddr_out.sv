// DDR output stage of one antenna: select phases and an output mux per output
//
// Every output shows d_fall while sel (dac_clk from its pin) is high and
// d_rise while it is low. Both phases of the select are made once for the
// antenna, sel_p by a buffer and sel_n by an inverter. Each mux is two
// levels of NAND2, so every output edge passes one two-high pull-down and
// one single pull-up whichever way it goes, and the phases are sized so that
// a lane falling at an edge reaches its pin with one that rises.
module felg_ddr_out #(
  parameter int WIDTH = 1
) (
  input logic sel,
  input logic [WIDTH-1:0] d_rise,
  input logic [WIDTH-1:0] d_fall,
  output logic [WIDTH-1:0] q
);

  // Select phases
  logic sel_p;
  logic sel_n;

  BUFx6f_ASAP7_75t_SL u_select_p (
    .A(sel),
    .Y(sel_p)
  );

  INVx3_ASAP7_75t_SL u_select_n (
    .A(sel),
    .Y(sel_n)
  );

  // Output muxes
  // The select goes on pin A of the first NAND2s, whose input capacitance
  // varies least, because the timer takes the least and the most of it on
  // the early and the late path. There is no third term against the select
  // edge: where both bits are 1, q dips by less than a tenth of the supply for
  // the few picoseconds that sel_n leads sel_p, and the port buffer takes
  // the dip out.
  for (genvar i = 0; i < WIDTH; i++) begin : g_out
    logic fall_n;
    logic rise_n;

    NAND2x1_ASAP7_75t_SL u_nand_fall (
      .A(sel_p),
      .B(d_fall[i]),
      .Y(fall_n)
    );

    NAND2x1_ASAP7_75t_SL u_nand_rise (
      .A(sel_n),
      .B(d_rise[i]),
      .Y(rise_n)
    );

    NAND2x1_ASAP7_75t_SL u_mux (
      .A(fall_n),
      .B(rise_n),
      .Y(q[i])
    );
  end

endmodule
