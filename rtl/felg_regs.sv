// Register file: AHB-Lite target in hclk, core copy of the configuration in core_clk
module felg_regs
  import felg_pkg::*;
#(
  parameter int NUM_SLOTS = 4
) (
  input  logic hclk,
  input  logic hrst,
  input  logic clk,
  input  logic rst,

  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // Bursts are taken as single transfers and protection is not checked, so
  // htrans[0], hburst and hprot are not needed.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0] ahb_htrans,
  input  logic [2:0] ahb_hburst,
  input  logic [3:0] ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,

  input  logic dac_rst_level,
  input  logic underflow_level,

  output slot_cfg_t [NUM_SLOTS-1:0] cfg,
  input  slot_status_t [NUM_SLOTS-1:0] status,
  input  logic [NUM_SLOTS-1:0] underrun_event,
  input  logic [31:0] frame_count,
  input  logic frame_go,

  input  logic [NUM_SLOTS-1:0][7:0] drop_count,
  input  logic [NUM_SLOTS-1:0] drop_flag,
  input  logic bad_slot_flag,
  output logic [NUM_SLOTS-1:0] clear_drop,
  output logic clear_bad_slot,

  output logic access_req,
  output logic access_write,
  output logic [8:0] access_entry,
  output logic [31:0] access_wdata,
  input  logic access_done,
  input  logic [31:0] access_rdata
);

  // hclk end to core end
  logic host_up;
  logic host_live;
  logic req;
  slot_cfg_t [NUM_SLOTS-1:0] host_cfg;
  logic [1:0] cmd_kind;
  logic [8:0] cmd_index;
  logic [31:0] cmd_wdata;
  logic [NUM_SLOTS-1:0] cmd_clear_drop;
  logic cmd_clear_bad_slot;
  logic [NUM_SLOTS-1:0] cmd_clear_underrun;

  // core end to hclk end
  logic core_live;
  logic core_resetting;
  logic ack;
  logic [31:0] answer;
  logic [NUM_SLOTS-1:0] drop_level;
  logic bad_slot_level;
  logic [NUM_SLOTS-1:0] underrun_level;
  logic [NUM_SLOTS-1:0] busy_level;

  felg_regs_host #(.NUM_SLOTS(NUM_SLOTS)) u_host (
    .clk(hclk),
    .rst(hrst),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_transfer(ahb_htrans[1]),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .core_live(core_live),
    .core_resetting(core_resetting),
    .ack(ack),
    .answer(answer),
    .drop_level(drop_level),
    .bad_slot_level(bad_slot_level),
    .underrun_level(underrun_level),
    .busy_level(busy_level),
    .dac_rst_level(dac_rst_level),
    .underflow_level(underflow_level),
    .host_up(host_up),
    .host_live(host_live),
    .req(req),
    .host_cfg(host_cfg),
    .cmd_kind(cmd_kind),
    .cmd_index(cmd_index),
    .cmd_wdata(cmd_wdata),
    .cmd_clear_drop(cmd_clear_drop),
    .cmd_clear_bad_slot(cmd_clear_bad_slot),
    .cmd_clear_underrun(cmd_clear_underrun)
  );

  felg_regs_core #(.NUM_SLOTS(NUM_SLOTS)) u_core (
    .clk(clk),
    .rst(rst),
    .host_up(host_up),
    .host_live(host_live),
    .req(req),
    .host_cfg(host_cfg),
    .cmd_kind(cmd_kind),
    .cmd_index(cmd_index),
    .cmd_wdata(cmd_wdata),
    .cmd_clear_drop(cmd_clear_drop),
    .cmd_clear_bad_slot(cmd_clear_bad_slot),
    .cmd_clear_underrun(cmd_clear_underrun),
    .core_live(core_live),
    .core_resetting(core_resetting),
    .ack(ack),
    .answer(answer),
    .drop_level(drop_level),
    .bad_slot_level(bad_slot_level),
    .underrun_level(underrun_level),
    .busy_level(busy_level),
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
