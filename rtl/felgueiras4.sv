// Felgueiras-MCM four-slot derivative: the block built with four slots, under
// a top of its own so that sign-off, the bench and the layout views see the
// slot count as a design of its own and never as a parameter override.
module felgueiras4 (
  // subcarrier input
  input logic [63:0] sc_data,
  input logic [1:0] sc_slot,
  input logic sc_sos,
  input logic sc_valid,
  output logic sc_ready,

  // AHB-Lite
  input logic ahb_hsel,
  input logic [11:0] ahb_haddr,
  input logic [1:0] ahb_htrans,
  input logic ahb_hwrite,
  input logic [2:0] ahb_hsize,
  input logic [2:0] ahb_hburst,
  input logic [3:0] ahb_hprot,
  input logic [31:0] ahb_hwdata,
  input logic ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,

  // converter
  output logic [7:0] dac0_lane,
  output logic dac0_frame,
  output logic [7:0] dac1_lane,
  output logic dac1_frame,
  output logic [1:0] fwd_clk,

  // clocks and resets
  input logic core_clk,
  input logic core_rst_n,
  input logic hclk,
  input logic hresetn,
  input logic dac_clk,
  input logic dac_rst_n,

  // scan
  input logic scan_clk,
  input logic scan_mode,
  input logic scan_en,
  // The chains are stitched into the netlist after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input logic [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out
);

  felgueiras #(
    .NUM_SLOTS(4)
  ) u_felgueiras (
    .sc_data(sc_data),
    .sc_slot(sc_slot),
    .sc_sos(sc_sos),
    .sc_valid(sc_valid),
    .sc_ready(sc_ready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .dac0_lane(dac0_lane),
    .dac0_frame(dac0_frame),
    .dac1_lane(dac1_lane),
    .dac1_frame(dac1_frame),
    .fwd_clk(fwd_clk),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .dac_clk(dac_clk),
    .dac_rst_n(dac_rst_n),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
