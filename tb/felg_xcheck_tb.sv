// Four-state check that no control output is unknown after each reset
`timescale 1ns/1ps

module felg_xcheck_tb;

  localparam real RESET_NS = 256.0;
  localparam real SETTLE_NS = 128.0;
  localparam real WATCH_NS = 512.0;
  localparam int PHASES = 4;

  // Clocks
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic dac_clk = 1'b0;

  always #0.5 core_clk = ~core_clk;
  always #2.0 hclk = ~hclk;
  always #1.01725 dac_clk = ~dac_clk;

  // Inputs held idle, scan off
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic dac_rst_n = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [63:0] sc_data = '0;
  logic [1:0] sc_slot = '0;
  logic sc_sos = 1'b0;
  logic sc_valid = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = '0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;

  wire [7:0] scan_out;
  wire sc_ready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [7:0] dac0_lane;
  wire dac0_frame;
  wire [7:0] dac1_lane;
  wire dac1_frame;
  wire [1:0] fwd_clk;

  // The design under check: felgueiras, or the four-slot felgueiras4, as the
  // build names it.
`ifndef FELG_XCHECK_TOP
`define FELG_XCHECK_TOP felgueiras
`endif
  `FELG_XCHECK_TOP dut (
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
    .scan_out(scan_out),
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
    .fwd_clk(fwd_clk)
  );

  // Control outputs
  wire [22:0] control = {sc_ready, ahb_hreadyout, ahb_hresp, dac0_frame, dac1_frame, fwd_clk, dac0_lane, dac1_lane};

  function automatic string unknown_output();
    if ($isunknown(sc_ready)) return "sc_ready";
    if ($isunknown(ahb_hreadyout)) return "ahb_hreadyout";
    if ($isunknown(ahb_hresp)) return "ahb_hresp";
    if ($isunknown(dac0_frame)) return "dac0_frame";
    if ($isunknown(dac1_frame)) return "dac1_frame";
    if ($isunknown(fwd_clk)) return "fwd_clk";
    if ($isunknown(dac0_lane)) return "dac0_lane";
    if ($isunknown(dac1_lane)) return "dac1_lane";
    return "";
  endfunction

  // Watch
  // Once a phase has settled, every core_clk edge and every change of a
  // control output is a sample, up to the end of the run.
  int phase = -1;
  int samples [PHASES];
  int unknown [PHASES];
  real first_unknown [PHASES];
  string first_output [PHASES];
  real released [PHASES];

  task automatic sample();
    if (phase >= 0) begin
      samples[phase]++;
      if ($isunknown(control)) begin
        if (unknown[phase] == 0) begin
          first_unknown[phase] = $realtime;
          first_output[phase] = unknown_output();
        end
        unknown[phase]++;
      end
    end
  endtask

  always @(core_clk) sample();
  always @(control) sample();

  // Resets
  // All three at power-up, then each alone while the other domains run.
  task automatic settle_and_watch(input int index);
    released[index] = $realtime;
    #(SETTLE_NS);
    phase = index;
    #(WATCH_NS);
  endtask

  initial begin
    #(RESET_NS);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    dac_rst_n = 1'b1;
    settle_and_watch(0);

    core_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    settle_and_watch(1);

    hresetn = 1'b0;
    #(RESET_NS);
    hresetn = 1'b1;
    settle_and_watch(2);

    dac_rst_n = 1'b0;
    #(RESET_NS);
    dac_rst_n = 1'b1;
    settle_and_watch(3);

    report();
    $finish;
  end

  function automatic string pad(input string text, input int width);
    string padded = text;
    while (padded.len() < width) padded = {padded, " "};
    return padded;
  endfunction

  task automatic report();
    string names [PHASES] = '{"all at power-up", "core_rst_n alone", "hresetn alone", "dac_rst_n alone"};
    string first;
    bit passed;
    int failed = 0;
    $display("================  =============  =======  =======  ==================  =============  ======");
    $display("reset             released (ns)  samples  unknown  first unknown (ns)  output         result");
    $display("================  =============  =======  =======  ==================  =============  ======");
    for (int index = 0; index < PHASES; index++) begin
      passed = samples[index] > 0 && unknown[index] == 0;
      failed += !passed;
      first = unknown[index] ? $sformatf("%.2f", first_unknown[index]) : "";
      $display("%s  %13.1f  %7d  %7d  %s  %s  %s", pad(names[index], 16), released[index], samples[index],
               unknown[index], pad(first, 18), pad(first_output[index], 13), passed ? "pass" : "FAIL");
    end
    $display("================  =============  =======  =======  ==================  =============  ======");
    if (failed) begin
      $error("xcheck: a control output is unknown after %0d of %0d resets", failed, PHASES);
    end else begin
      $display("xcheck: no control output is unknown after any reset");
    end
  endtask

endmodule
