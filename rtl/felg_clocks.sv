// Clock roots with their scan muxes, and the reset synchronizers of each domain
module felg_clocks (
  input logic core_clk_in,
  input logic hclk_in,
  input logic dac_clk_in,
  input logic scan_clk,
  input logic scan_mode,
  input logic core_rst_n,
  input logic hresetn,
  input logic dac_rst_n,
  output logic core_clk,
  output logic hclk,
  output logic dac_clk,
  output logic core_rst,
  output logic hclk_rst,
  output logic dac_rst
);

  // Scan muxes
  felg_clock_mux u_mux_core (
    .clk_func(core_clk_in),
    .clk_scan(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(core_clk)
  );

  felg_clock_mux u_mux_hclk (
    .clk_func(hclk_in),
    .clk_scan(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(hclk)
  );

  felg_clock_mux u_mux_dac (
    .clk_func(dac_clk_in),
    .clk_scan(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(dac_clk)
  );

  // Reset synchronizers
  felg_reset_sync u_reset_core (
    .clk(core_clk),
    .rst_n_async(core_rst_n),
    .rst(core_rst)
  );

  felg_reset_sync u_reset_hclk (
    .clk(hclk),
    .rst_n_async(hresetn),
    .rst(hclk_rst)
  );

  felg_reset_sync u_reset_dac (
    .clk(dac_clk),
    .rst_n_async(dac_rst_n),
    .rst(dac_rst)
  );

endmodule
