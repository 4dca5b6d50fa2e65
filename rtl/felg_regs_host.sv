// Register file, hclk end: AHB-Lite target, held registers and the request side of
// the crossing to the core.
//
// Reads of this domain's registers take no wait state. Every configuration write,
// STATUS clear, core status read and twiddle access goes to the core end as a
// toggle on req, with the held registers and a command word kept stable until ack
// comes back. The crossing runs only while both domains are out of reset, and each
// time it comes up we send a full copy.
module felg_regs_host
  import felg_pkg::*;
#(
  parameter int NUM_SLOTS = 4
) (
  input  logic clk,
  input  logic rst,

  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic ahb_transfer,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,

  input  logic core_live,
  input  logic core_resetting,
  input  logic ack,
  input  logic [31:0] answer,
  input  logic [NUM_SLOTS-1:0] drop_level,
  input  logic bad_slot_level,
  input  logic [NUM_SLOTS-1:0] underrun_level,
  input  logic [NUM_SLOTS-1:0] busy_level,
  input  logic dac_rst_level,
  input  logic underflow_level,

  output logic host_up,
  output logic host_live,
  output logic req,
  output slot_cfg_t [NUM_SLOTS-1:0] host_cfg,
  output logic [1:0] cmd_kind,
  output logic [8:0] cmd_index,
  output logic [31:0] cmd_wdata,
  output logic [NUM_SLOTS-1:0] cmd_clear_drop,
  output logic cmd_clear_bad_slot,
  output logic [NUM_SLOTS-1:0] cmd_clear_underrun
);

  localparam slot_cfg_t CFG_RESET = '{
    enable: 1'b0,
    route: 2'd0,
    mode: MODE_LTE_NORMAL,
    window: 2'd2,
    scale: 11'h7ff,
    freq: 32'd0,
    gain0: 16'h26dd,
    gain1: 16'h26dd
  };

  localparam logic [31:0] ID_VALUE = 32'h4647_0000 + 32'(NUM_SLOTS);

  localparam logic [1:0] CMD_COPY = 2'd0;
  localparam logic [1:0] CMD_STATUS = 2'd1;
  localparam logic [1:0] CMD_TW_READ = 2'd2;
  localparam logic [1:0] CMD_TW_WRITE = 2'd3;

  // Synchronizers
  logic core_live_s;
  logic core_resetting_s;
  logic ack_s;
  logic [NUM_SLOTS-1:0] drop_s;
  logic bad_slot_s;
  logic [NUM_SLOTS-1:0] underrun_s;
  logic [NUM_SLOTS-1:0] busy_s;
  logic dac_reset_s;
  logic underflow_s;

  felg_sync #(.WIDTH(3)) u_sync_link (
    .clk(clk),
    .d({core_live, core_resetting, ack}),
    .q({core_live_s, core_resetting_s, ack_s})
  );

  felg_sync #(.WIDTH(3 * NUM_SLOTS + 1)) u_sync_flags (
    .clk(clk),
    .d({drop_level, bad_slot_level, underrun_level, busy_level}),
    .q({drop_s, bad_slot_s, underrun_s, busy_s})
  );

  felg_sync #(.WIDTH(2)) u_sync_dac (
    .clk(clk),
    .d({dac_rst_level, underflow_level}),
    .q({dac_reset_s, underflow_s})
  );

  // Link state. host_live also waits for ack to be seen at its reset value, so that
  // an old ack in the synchronizer cannot make the first request look answered.
  always_ff @(posedge clk) begin
    if (rst) begin
      host_up <= 1'b0;
      host_live <= 1'b0;
    end else begin
      host_up <= 1'b1;
      host_live <= core_live_s & (host_live | ~ack_s);
    end
  end

  // Address phase decode
  typedef enum logic [2:0] {
    KIND_READ,
    KIND_WRITE,
    KIND_CHECK,
    KIND_CORE,
    KIND_ERROR
  } kind_t;

  logic address_phase;
  logic [1:0] address_slot;
  logic [2:0] address_offset;
  logic address_slot_built;
  kind_t address_kind;

  assign address_phase = ahb_hsel & ahb_transfer & ahb_hready;
  assign address_slot = ahb_haddr[6:5];
  assign address_offset = ahb_haddr[4:2];
  assign address_slot_built = int'(address_slot) < NUM_SLOTS;

  always_comb begin
    address_kind = KIND_ERROR;
    if (ahb_hsize == 3'b010 && ahb_haddr[1:0] == 2'b00) begin
      if (ahb_haddr[11]) begin
        address_kind = KIND_CORE;
      end else if (ahb_haddr[10:2] == 9'd0) begin
        address_kind = ahb_hwrite ? KIND_ERROR : KIND_READ;
      end else if (ahb_haddr[10:2] == 9'd1) begin
        address_kind = ahb_hwrite ? KIND_ERROR : KIND_CORE;
      end else if (ahb_haddr[10:2] == 9'd2) begin
        address_kind = ahb_hwrite ? KIND_WRITE : KIND_READ;
      end else if (ahb_haddr[10:7] == 4'b0010 && address_offset <= 3'd5) begin
        if (!address_slot_built) begin
          address_kind = ahb_hwrite ? KIND_ERROR : KIND_READ;
        end else if (address_offset >= 3'd4) begin
          address_kind = ahb_hwrite ? KIND_ERROR : KIND_CORE;
        end else if (!ahb_hwrite) begin
          address_kind = KIND_READ;
        end else if (address_offset == 3'd1) begin
          address_kind = KIND_CHECK;
        end else begin
          address_kind = KIND_WRITE;
        end
      end
    end
  end

  // Data phase
  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_CHECK,
    BUS_HOLD,
    BUS_CORE,
    BUS_PEND,
    BUS_ERROR1,
    BUS_ERROR2
  } bus_state_t;

  bus_state_t bus_state_q;
  bus_state_t bus_state_next;
  logic data_active_q;
  logic data_write_q;
  logic data_core_q;
  logic [9:0] data_word_q;
  logic [1:0] data_slot;
  logic [2:0] data_offset;
  logic data_slot_built;
  logic data_status;

  assign data_slot = data_word_q[4:3];
  assign data_offset = data_word_q[2:0];
  assign data_slot_built = int'(data_slot) < NUM_SLOTS;
  assign data_status = data_word_q == 10'd2;

  // Requests. We issue only while the core end is also seen up, so that req never
  // rises in the cycle in which host_live falls. The core end could otherwise see
  // host_live low first, come back up and take the late req as a new request.
  logic link_ok;
  logic outstanding;
  logic copy_needed_q;
  logic finishing;
  logic commit;
  logic issue_commit;
  logic issue_core;
  logic issue_copy;
  logic issue;
  logic busy_after;
  logic check_error;

  assign link_ok = host_live & core_live_s;
  assign outstanding = link_ok & (req ^ ack_s);
  assign finishing = bus_state_q == BUS_IDLE && data_active_q;
  assign commit = finishing & data_write_q & ~data_core_q;
  assign issue_commit = commit & link_ok;
  assign issue_core = bus_state_q == BUS_CORE && link_ok && !outstanding && !core_resetting_s;

  // The full copy waits while a write or core access is under way, because the
  // request of that access carries the copy too.
  assign issue_copy = copy_needed_q && link_ok && !outstanding && bus_state_q != BUS_CHECK
                    && bus_state_q != BUS_HOLD && bus_state_q != BUS_CORE && !commit;
  assign issue = issue_commit | issue_core | issue_copy;
  assign busy_after = outstanding | issue;

  // Slot of the data phase
  // Selected by a loop over the built slots, because a slot field of 3 must not
  // index past the array when three slots are built.
  slot_cfg_t data_cfg;
  logic data_busy;

  always_comb begin
    data_cfg = '0;
    data_busy = 1'b0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (data_slot == 2'(s)) begin
        data_cfg = host_cfg[s];
        data_busy = busy_s[s];
      end
    end
  end

  assign check_error = data_cfg.enable | data_busy | (&ahb_hwdata[1:0]);

  always_comb begin
    bus_state_next = bus_state_q;
    case (bus_state_q)
      BUS_IDLE, BUS_ERROR2: begin
        bus_state_next = BUS_IDLE;
        if (address_phase) begin
          case (address_kind)
            KIND_READ: bus_state_next = BUS_IDLE;
            KIND_WRITE: bus_state_next = busy_after ? BUS_HOLD : BUS_IDLE;
            KIND_CHECK: bus_state_next = BUS_CHECK;
            KIND_CORE: bus_state_next = BUS_CORE;
            default: bus_state_next = BUS_ERROR1;
          endcase
        end
      end
      // SLOT_CFG writes take one wait state, because MODE = 3 is refused from hwdata,
      // which arrives in the data phase, and hresp comes from a flop.
      BUS_CHECK: begin
        if (check_error) begin
          bus_state_next = BUS_ERROR1;
        end else begin
          bus_state_next = busy_after ? BUS_HOLD : BUS_IDLE;
        end
      end
      BUS_HOLD: begin
        if (!outstanding) begin
          bus_state_next = BUS_IDLE;
        end
      end
      BUS_CORE: begin
        if (core_resetting_s) begin
          bus_state_next = BUS_ERROR1;
        end else if (issue_core) begin
          bus_state_next = BUS_PEND;
        end
      end
      BUS_PEND: begin
        if (!link_ok) begin
          bus_state_next = BUS_ERROR1;
        end else if (!outstanding) begin
          bus_state_next = BUS_IDLE;
        end
      end
      BUS_ERROR1: bus_state_next = BUS_ERROR2;
      default: bus_state_next = BUS_IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_state_q <= BUS_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      data_active_q <= 1'b0;
    end else begin
      bus_state_q <= bus_state_next;
      ahb_hreadyout <= bus_state_next == BUS_IDLE || bus_state_next == BUS_ERROR2;
      ahb_hresp <= bus_state_next == BUS_ERROR1 || bus_state_next == BUS_ERROR2;
      if (bus_state_q == BUS_IDLE || bus_state_q == BUS_ERROR2) begin
        data_active_q <= address_phase && address_kind != KIND_ERROR;
      end else if (bus_state_next == BUS_ERROR1) begin
        data_active_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      data_write_q <= 1'b0;
      data_core_q <= 1'b0;
      data_word_q <= '0;
    end else if ((bus_state_q == BUS_IDLE || bus_state_q == BUS_ERROR2) && address_phase) begin
      data_write_q <= ahb_hwrite;
      data_core_q <= address_kind == KIND_CORE;
      data_word_q <= ahb_haddr[11:2];
    end
  end

  // Held registers
  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (rst) begin
        host_cfg[s] <= CFG_RESET;
      end else if (commit && data_slot == 2'(s) && data_word_q[9:5] == 5'b00010) begin
        case (data_offset)
          3'd0: begin
            host_cfg[s].enable <= ahb_hwdata[0];
            host_cfg[s].route <= ahb_hwdata[5:4];
          end
          3'd1: begin
            host_cfg[s].mode <= ahb_hwdata[1:0];
            host_cfg[s].window <= ahb_hwdata[3:2];
            host_cfg[s].scale <= ahb_hwdata[26:16];
          end
          3'd2: begin
            host_cfg[s].freq <= ahb_hwdata;
          end
          3'd3: begin
            host_cfg[s].gain0 <= ahb_hwdata[15:0];
            host_cfg[s].gain1 <= ahb_hwdata[31:16];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // STATUS clears wait here until a request can carry them. A core reset clears the
  // flags anyway, so clears taken during one are dropped.
  logic [NUM_SLOTS-1:0] clear_drop_q;
  logic clear_bad_slot_q;
  logic [NUM_SLOTS-1:0] clear_underrun_q;
  logic [NUM_SLOTS-1:0] clear_drop_all;
  logic clear_bad_slot_all;
  logic [NUM_SLOTS-1:0] clear_underrun_all;
  logic status_commit;

  assign status_commit = commit & data_status;
  assign clear_drop_all = clear_drop_q | (ahb_hwdata[NUM_SLOTS-1:0] & {NUM_SLOTS{status_commit}});
  assign clear_bad_slot_all = clear_bad_slot_q | (ahb_hwdata[4] & status_commit);
  assign clear_underrun_all = clear_underrun_q | (ahb_hwdata[8 +: NUM_SLOTS] & {NUM_SLOTS{status_commit}});

  always_ff @(posedge clk) begin
    if (rst || core_resetting_s || issue) begin
      clear_drop_q <= '0;
      clear_bad_slot_q <= 1'b0;
      clear_underrun_q <= '0;
    end else begin
      clear_drop_q <= clear_drop_all;
      clear_bad_slot_q <= clear_bad_slot_all;
      clear_underrun_q <= clear_underrun_all;
    end
  end

  // Request toggle and command word. host_live falls only with an hclk reset or once
  // the core end is seen down, so req never returns to 0 while the core end acts on it.
  always_ff @(posedge clk) begin
    if (rst || !host_live) begin
      req <= 1'b0;
    end else if (issue) begin
      req <= ~req;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) $fell(host_live) |-> $stable(req));

  always_ff @(posedge clk) begin
    if (rst || !host_live) begin
      copy_needed_q <= 1'b1;
    end else if (issue) begin
      copy_needed_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_kind <= CMD_COPY;
      cmd_index <= '0;
      cmd_wdata <= '0;
      cmd_clear_drop <= '0;
      cmd_clear_bad_slot <= 1'b0;
      cmd_clear_underrun <= '0;
    end else if (issue) begin
      if (!issue_core) begin
        cmd_kind <= CMD_COPY;
      end else if (!data_word_q[9]) begin
        cmd_kind <= CMD_STATUS;
      end else begin
        cmd_kind <= data_write_q ? CMD_TW_WRITE : CMD_TW_READ;
      end
      cmd_index <= data_word_q[8:0];
      cmd_wdata <= ahb_hwdata;
      cmd_clear_drop <= clear_drop_all;
      cmd_clear_bad_slot <= clear_bad_slot_all;
      cmd_clear_underrun <= clear_underrun_all;
    end
  end

  // Core answer, taken once ack shows it is stable
  logic [31:0] answer_q;

  always_ff @(posedge clk) begin
    if (bus_state_q == BUS_PEND && link_ok && !outstanding) begin
      answer_q <= answer;
    end
  end

  // Sticky view after an hclk reset
  // The core clears its sticky flags with the first copy after an hclk reset. We
  // show them as clear until that copy is answered and the cleared levels have
  // had three cycles to cross back, so a read never sees flags from before the reset.
  logic sticky_masked_q;
  logic [1:0] sticky_settle_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sticky_masked_q <= 1'b1;
      sticky_settle_q <= '0;
    end else if (sticky_masked_q && link_ok && !copy_needed_q && !outstanding) begin
      sticky_settle_q <= sticky_settle_q + 2'd1;
      if (sticky_settle_q == 2'd3) begin
        sticky_masked_q <= 1'b0;
      end
    end
  end

  // Read data
  logic [31:0] status_value;

  always_comb begin
    status_value = '0;
    status_value[NUM_SLOTS-1:0] = drop_s & {NUM_SLOTS{~sticky_masked_q}};
    status_value[4] = bad_slot_s & ~sticky_masked_q;
    status_value[8 +: NUM_SLOTS] = underrun_s & {NUM_SLOTS{~sticky_masked_q}};
    status_value[16] = underflow_s;
    status_value[17] = core_resetting_s;
    status_value[18] = dac_reset_s;
  end

  always_comb begin
    ahb_hrdata = '0;
    if (data_core_q) begin
      ahb_hrdata = answer_q;
    end else if (data_word_q == 10'd0) begin
      ahb_hrdata = ID_VALUE;
    end else if (data_status) begin
      ahb_hrdata = status_value;
    end else if (data_slot_built) begin
      case (data_offset)
        3'd0: begin
          ahb_hrdata[0] = data_cfg.enable;
          ahb_hrdata[5:4] = data_cfg.route;
        end
        3'd1: begin
          ahb_hrdata[1:0] = data_cfg.mode;
          ahb_hrdata[3:2] = data_cfg.window;
          ahb_hrdata[26:16] = data_cfg.scale;
        end
        3'd2: ahb_hrdata = data_cfg.freq;
        3'd3: ahb_hrdata = {data_cfg.gain1, data_cfg.gain0};
        default: ahb_hrdata = '0;
      endcase
    end
  end

endmodule
