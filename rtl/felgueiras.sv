// Felgueiras-MCM top level: clocks, slots, back end, converter interface and registers
module felgueiras #(
  parameter int NUM_SLOTS = 3
) (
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

  import felg_pkg::*;

  assert property (@(posedge core_clk) NUM_SLOTS >= 3 && NUM_SLOTS <= MAX_SLOTS);

  // Clocks and resets
  logic core_clk_root;
  logic hclk_root;
  logic dac_clk_root;
  logic core_rst;
  logic hclk_rst;
  logic dac_rst;

  felg_clocks u_clocks (
    .core_clk_in(core_clk),
    .hclk_in(hclk),
    .dac_clk_in(dac_clk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .core_rst_n(core_rst_n),
    .hresetn(hresetn),
    .dac_rst_n(dac_rst_n),
    .core_clk(core_clk_root),
    .hclk(hclk_root),
    .dac_clk(dac_clk_root),
    .core_rst(core_rst),
    .hclk_rst(hclk_rst),
    .dac_rst(dac_rst)
  );

  // Low until the layout stitches the chains
  assign scan_out = '0;

  // Configuration and status
  slot_cfg_t [NUM_SLOTS-1:0] cfg;
  slot_status_t [NUM_SLOTS-1:0] status;
  logic [NUM_SLOTS-1:0] underrun_event;
  logic [NUM_SLOTS-1:0][7:0] drop_count;
  logic [NUM_SLOTS-1:0] drop_flag;
  logic bad_slot_flag;
  logic [NUM_SLOTS-1:0] clear_drop;
  logic clear_bad_slot;

  // Frames
  logic frame_go;
  logic sample_tick;
  logic [31:0] frame_count;
  logic [1:0] frame_phase;

  // Subcarrier input
  logic [NUM_SLOTS-1:0] load_we;
  logic [NUM_SLOTS-1:0][7:0] load_addr;
  logic [NUM_SLOTS-1:0][255:0] load_data;
  logic [NUM_SLOTS-1:0] load_done;
  logic [NUM_SLOTS-1:0] load_open;
  logic [NUM_SLOTS-1:0] load_abort;
  logic [NUM_SLOTS-1:0] cfg_n2048;

  felg_input #(
    .NUM_SLOTS(NUM_SLOTS)
  ) u_input (
    .clk(core_clk_root),
    .rst(core_rst),
    .sc_data(sc_data),
    .sc_slot(sc_slot),
    .sc_sos(sc_sos),
    .sc_valid(sc_valid),
    .sc_ready(sc_ready),
    .load_we(load_we),
    .load_addr(load_addr),
    .load_data(load_data),
    .load_done(load_done),
    .load_open(load_open),
    .load_abort(load_abort),
    .cfg_n2048(cfg_n2048),
    .drop_count(drop_count),
    .drop_flag(drop_flag),
    .bad_slot_flag(bad_slot_flag),
    .clear_drop(clear_drop),
    .clear_bad_slot(clear_bad_slot)
  );

  // Twiddle store
  logic [1:0] tw_phase;
  logic [NUM_SLOTS-1:0] tw_req;
  logic [NUM_SLOTS-1:0][7:0] tw_addr;
  logic [63:0] tw_rdata;
  logic access_req;
  logic access_write;
  logic [8:0] access_entry;
  logic [31:0] access_wdata;
  logic access_done;
  logic [31:0] access_rdata;

  felg_twiddle #(
    .NUM_SLOTS(NUM_SLOTS)
  ) u_twiddle (
    .clk(core_clk_root),
    .rst(core_rst),
    .tw_phase(tw_phase),
    .tw_req(tw_req),
    .tw_addr(tw_addr),
    .tw_rdata(tw_rdata),
    .access_req(access_req),
    .access_write(access_write),
    .access_entry(access_entry),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata)
  );

  // Slots, each behind its own clock gate
  logic [NUM_SLOTS-1:0] slot_busy;
  logic [NUM_SLOTS-1:0][31:0] play_sample;
  logic [NUM_SLOTS-1:0] play_live;
  logic [NUM_SLOTS-1:0][31:0] interp_sample;
  logic [NUM_SLOTS-1:0] interp_live;

  for (genvar s = 0; s < NUM_SLOTS; s++) begin : gen_slot
    logic slot_clk;
    logic slot_clk_enable;

    // The interpolator must see one tick with play_live low after the drain,
    // so its live flag (and the oscillator's phase) clears before the gate closes
    assign slot_clk_enable = cfg[s].enable | slot_busy[s] | interp_live[s] | core_rst;

    felg_clock_gate u_gate (
      .clk(core_clk_root),
      .enable(slot_clk_enable),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    // An idle slot (ENABLE and BUSY low) must have its oscillator at phase
    // zero five cycles after a sample tick. The tick clears the interpolator's
    // live flag only through an open gate, and the rotator's next step then
    // zeroes the phase.
    assert property (@(posedge core_clk_root) disable iff (core_rst !== 1'b0)
      $past(sample_tick && !cfg[s].enable && !slot_busy[s], 5) |-> u_rotator.accumulator[s] == '0);

    felg_slot #(
      .SLOT(s)
    ) u_slot (
      .clk(slot_clk),
      .rst(core_rst),
      .cfg(cfg[s]),
      .busy(slot_busy[s]),
      .frame_go(frame_go),
      .sample_tick(sample_tick),
      .frame_count(frame_count),
      .load_we(load_we[s]),
      .load_addr(load_addr[s]),
      .load_data(load_data[s]),
      .load_done(load_done[s]),
      .load_open(load_open[s]),
      .load_abort(load_abort[s]),
      .cfg_n2048(cfg_n2048[s]),
      .tw_phase(tw_phase),
      .tw_req(tw_req[s]),
      .tw_addr(tw_addr[s]),
      .tw_rdata(tw_rdata),
      .play_sample(play_sample[s]),
      .play_live(play_live[s]),
      .status(status[s]),
      .underrun_event(underrun_event[s])
    );

    felg_interp u_interp (
      .clk(slot_clk),
      .rst(core_rst),
      .frame_go(frame_go),
      .sample_tick(sample_tick),
      .play_sample(play_sample[s]),
      .play_live(play_live[s]),
      .interp_sample(interp_sample[s]),
      .interp_live(interp_live[s])
    );
  end

  // Back end
  logic [NUM_SLOTS-1:0][31:0] freq;
  logic [NUM_SLOTS-1:0][15:0] gain0;
  logic [NUM_SLOTS-1:0][15:0] gain1;
  logic [NUM_SLOTS-1:0][1:0] route;

  for (genvar s = 0; s < NUM_SLOTS; s++) begin : gen_cfg
    assign freq[s] = cfg[s].freq;
    assign gain0[s] = cfg[s].gain0;
    assign gain1[s] = cfg[s].gain1;
    assign route[s] = cfg[s].route;
  end

  logic rot_valid;
  logic [1:0] rot_slot;
  logic [17:0] rot_i;
  logic [17:0] rot_q;
  logic rot_last;
  logic fifo_write;
  logic [63:0] fifo_data;
  logic [4:0] fifo_space;
  logic fifo_ready;

  felg_frame_seq u_frames (
    .clk(core_clk_root),
    .rst(core_rst),
    .fifo_space(fifo_space),
    .fifo_ready(fifo_ready),
    .fifo_write(fifo_write),
    .frame_go(frame_go),
    .sample_tick(sample_tick),
    .frame_count(frame_count),
    .frame_phase(frame_phase)
  );

  felg_rotator #(
    .NUM_SLOTS(NUM_SLOTS)
  ) u_rotator (
    .clk(core_clk_root),
    .rst(core_rst),
    .frame_go(frame_go),
    .frame_phase(frame_phase),
    .interp_sample(interp_sample),
    .interp_live(interp_live),
    .freq(freq),
    .rot_valid(rot_valid),
    .rot_slot(rot_slot),
    .rot_i(rot_i),
    .rot_q(rot_q),
    .rot_last(rot_last)
  );

  felg_crossbar #(
    .NUM_SLOTS(NUM_SLOTS)
  ) u_crossbar (
    .clk(core_clk_root),
    .rst(core_rst),
    .rot_valid(rot_valid),
    .rot_slot(rot_slot),
    .rot_i(rot_i),
    .rot_q(rot_q),
    .rot_last(rot_last),
    .gain0(gain0),
    .gain1(gain1),
    .route(route),
    .fifo_write(fifo_write),
    .fifo_data(fifo_data)
  );

  // Converter interface
  logic underflow;

  felg_dac u_dac (
    .core_clk(core_clk_root),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .fifo_write(fifo_write),
    .fifo_data(fifo_data),
    .fifo_space(fifo_space),
    .fifo_ready(fifo_ready),
    .dac_clk(dac_clk_root),
    .dac_rst(dac_rst),
    .dac_clk_pin(dac_clk),
    .dac0_lane(dac0_lane),
    .dac0_frame(dac0_frame),
    .dac1_lane(dac1_lane),
    .dac1_frame(dac1_frame),
    .fwd_clk(fwd_clk),
    .underflow(underflow)
  );

  // Registers
  felg_regs #(
    .NUM_SLOTS(NUM_SLOTS)
  ) u_regs (
    .hclk(hclk_root),
    .hrst(hclk_rst),
    .clk(core_clk_root),
    .rst(core_rst),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .dac_rst_level(dac_rst),
    .underflow_level(underflow),
    .cfg(cfg),
    .status(status),
    .underrun_event(underrun_event),
    .frame_count(frame_count),
    .frame_go(frame_go),
    .drop_count(drop_count),
    .drop_flag(drop_flag),
    .bad_slot_flag(bad_slot_flag),
    .clear_drop(clear_drop),
    .clear_bad_slot(clear_bad_slot),
    .access_req(access_req),
    .access_write(access_write),
    .access_entry(access_entry),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata)
  );

endmodule
