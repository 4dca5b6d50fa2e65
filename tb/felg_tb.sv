`timescale 1ns/1ps

// Felgueiras-MCM top-level testbench
module felg_tb;

  // register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] FRAME_COUNT = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] TWIDDLE = 12'h800;
  localparam int SLOT_CTRL = 'h00;
  localparam int SLOT_CFG = 'h04;
  localparam int NCO_FREQ = 'h08;
  localparam int GAIN = 'h0C;
  localparam int SLOT_STATUS = 'h10;
  localparam int START_FRAME = 'h14;

  localparam logic [31:0] SLOT_CFG_RESET = 32'h07ff_0008;
  localparam logic [31:0] GAIN_RESET = 32'h26dd_26dd;
  localparam logic [31:0] NONE = 32'hffff_ffff;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int EITHER = 2;

  // STATUS fields
  localparam int BAD_SLOT_BIT = 4;
  localparam int UNDERRUN_LSB = 8;
  localparam int UNDERFLOW_BIT = 16;
  localparam int CORE_RESET_BIT = 17;
  localparam int DAC_RESET_BIT = 18;

  // bank states in SLOT_STATUS
  localparam logic [1:0] BANK_OPEN = 2'd1;
  localparam logic [1:0] BANK_XFORM = 2'd2;

  // how a slot's life ends
  localparam int KEEP_RUNNING = 0;
  localparam int DISABLE = 1;
  localparam int DISABLE_WHILE_LOADING = 2;
  localparam int DISABLE_NO_WAIT = 3;

  // The design is built with three slots, or with four when FELG_FOUR_SLOTS is
  // defined. With three, the register map still has a block for slot 3, which
  // must read zero and refuse writes.
`ifdef FELG_FOUR_SLOTS
  localparam int NUM_SLOTS = 4;
`else
  localparam int NUM_SLOTS = 3;
`endif
  localparam int UNBUILT = 3;

  // Beats for slot 3 set BAD_SLOT when it is not built, and DROP[3] when it is.
  localparam int SLOT3_FLAG = NUM_SLOTS == 4 ? 3 : BAD_SLOT_BIT;
  localparam string SLOT3_FLAG_NAME = NUM_SLOTS == 4 ? "DROP[3]" : "BAD_SLOT";

  localparam int SOURCE_DEPTH = 8192;
  localparam int CHECK_FRAMES = 1 << 16;
  localparam int LANE_DEPTH = 1 << 21;
  localparam int SPARE = 4;

  // clocks
  // dac_clk runs at 2.036 ns, 0.07% slow, so that its edges stay an even
  // number of picoseconds apart and never meet a core_clk edge, from which
  // they start an odd number away. The lane receiver relies on that.
  localparam real HCLK_PERIOD = 4.0;
  real hclk_period = HCLK_PERIOD;
  localparam real DAC_PERIOD = 2.036;
  real core_period = 1.0;
  real dac_period = DAC_PERIOD;

  logic core_clk = 1'b0;
  logic tick = 1'b0;
  logic hclk = 1'b0;
  logic dac_clk = 1'b0;
  bit core_clk_stopped = 0;
  longint core_cycles = 0;

  // tick follows core_clk and goes on while core_clk is stopped
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    #0.37;
    forever begin
      #(core_period / 2.0);
      tick = ~tick;
      if (!core_clk_stopped || core_clk)
        core_clk = ~core_clk;
    end
  end

  initial begin
    #1.13;
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  initial begin
    #0.611;
    forever #(dac_period / 2.0) dac_clk = ~dac_clk;
  end

  // design
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic dac_rst_n = 1'b0;

  logic [63:0] sc_data;
  logic [1:0] sc_slot;
  logic sc_sos;
  logic sc_valid;
  logic sc_ready;

  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  logic [7:0] dac0_lane;
  logic dac0_frame;
  logic [7:0] dac1_lane;
  logic dac1_frame;
  logic [1:0] fwd_clk;
  logic [7:0] scan_out;

`ifdef FELG_FOUR_SLOTS
  felgueiras4 dut (
`else
  felgueiras dut (
`endif
    .sc_data       (sc_data),
    .sc_slot       (sc_slot),
    .sc_sos        (sc_sos),
    .sc_valid      (sc_valid),
    .sc_ready      (sc_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .dac0_lane     (dac0_lane),
    .dac0_frame    (dac0_frame),
    .dac1_lane     (dac1_lane),
    .dac1_frame    (dac1_frame),
    .fwd_clk       (fwd_clk),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .dac_clk       (dac_clk),
    .dac_rst_n     (dac_rst_n),
    .scan_clk      (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // bench units
  felg_tb_ahb ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  felg_tb_source source (
    .clk      (core_clk),
    .sc_data  (sc_data),
    .sc_slot  (sc_slot),
    .sc_sos   (sc_sos),
    .sc_valid (sc_valid),
    .sc_ready (sc_ready)
  );

  felg_tb_lanes lanes (
    .tick      (tick),
    .dac_clk   (dac_clk),
    .dac_rst_n (dac_rst_n),
    .lane0     (dac0_lane),
    .frame0    (dac0_frame),
    .lane1     (dac1_lane),
    .frame1    (dac1_frame),
    .fwd_clk   (fwd_clk)
  );

  felg_tb_check check ();

  // run state
  string test_name;
  string folder;
  int errors = 0;
  bit aborted = 0;

  // loop bounds held in variables, so that Verilator keeps these loops rolled
  int map_slots = 4;
  int group_size = 16;
  int era = 0;
  bit core_quiet = 0;

  logic [31:0] cfg_words [5 * 32];
  bit set_used [5];
  logic [31:0] twiddle [512];

  logic [31:0] slot_gain [4];
  logic [1:0] slot_route [4];
  longint enable_frame [4];
  longint set_start [5];
  int set_life [5];
  bit go [4];
  bit loaded [4];
  int symbols_sent [4];
  realtime last_load_end [4];
  bit started [4];
  bit early_beats [4];

  // converter epochs: reset era, frame of the first sample, sample cap
  int planned_epochs = 0;
  int epoch_era [16];
  longint epoch_base [16];
  int epoch_cap [16];

  // messages
  task automatic fail(string message);
    errors++;
    if (errors <= 30)
      $display("%t error: %s", $realtime, message);
  endtask

  task automatic note(string message);
    $display("%t %s", $realtime, message);
  endtask

  task automatic fatal(string message);
    errors++;
    $display("%t error: %s", $realtime, message);
    aborted = 1;
    wait (!aborted);
  endtask

  // The main block sets the limit at time zero.
  longint watchdog_us = 3000;

  initial begin
    #1;
    #(real'(watchdog_us) * 1000.0 - 1.0);
    fatal($sformatf("watchdog: the run did not end within %0d us", watchdog_us));
  end

  // sc_ready against core_rst_n
  int core_reset_cycles = 0;
  int core_run_cycles = 0;
  bit ready_armed = 0;

  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
    if (core_rst_n) begin
      core_run_cycles <= core_run_cycles + 1;
      core_reset_cycles <= 0;
    end else begin
      core_reset_cycles <= core_reset_cycles + 1;
      core_run_cycles <= 0;
    end
    if (ready_armed) begin
      if (!core_rst_n && core_reset_cycles >= 4 && sc_ready !== 1'b0)
        fail("sc_ready not low during core reset");
      if (core_rst_n && core_run_cycles >= 8 && sc_ready !== 1'b1)
        fail("sc_ready not high outside core reset");
    end
  end

  // configuration words of a set: sets 0 to 3 are slot0 to slot3, set 4 is
  // another life of second_slot (slot0b, or a stream of a second scenario)
  int second_slot = 0;

  function automatic logic [31:0] cfg(int set, int index);
    return cfg_words[set * 32 + index];
  endfunction

  function automatic int set_slot(int set);
    return set == 4 ? second_slot : set;
  endfunction

  // the thread that works for a slot
  function automatic int slot_caller(int set);
    return set_slot(set) + 1;
  endfunction

  function automatic int mode_of(int set);
    return int'(cfg(set, 0) & 3);
  endfunction

  function automatic int window_of(int set);
    case (cfg(set, 0) >> 2 & 3)
      0: return 0;
      1: return 4;
      2: return 8;
      default: return 16;
    endcase
  endfunction

  function automatic int beats_of(int set);
    return mode_of(set) == 2 ? 512 : 1024;
  endfunction

  function automatic int periods_of(int set);
    return int'(cfg(set, 5));
  endfunction

  function automatic logic [31:0] plan(int set, int period);
    return cfg(set, 9 + period);
  endfunction

  function automatic logic [1:0] route_of(int set);
    return 2'(cfg(set, 3) >> 4);
  endfunction

  function automatic int period_samples(int mode, int n);
    case (mode)
      0: return (n % 7 == 0 ? 160 : 144) + 2048;
      1: return 512 + 2048;
      default: return (n % 14 == 0 ? 88 : 72) + 1024;
    endcase
  endfunction

  // frames from START_FRAME to the first sample tick of period n
  function automatic longint period_offset(int set, int n);
    longint frames;
    frames = 0;
    for (int m = 0; m < n; m++)
      frames += 8 * period_samples(mode_of(set), m);
    return frames;
  endfunction

  function automatic longint boundary(int set, int n);
    return set_start[set] + period_offset(set, n);
  endfunction

  // frames from the end of the last period until the slot gives zero
  function automatic longint drain_frames(int set);
    return 8 * longint'(window_of(set) + 32);
  endfunction

  function automatic logic [11:0] slot_reg(int slot, int offset);
    return 12'h100 + 12'(slot * 32 + offset);
  endfunction

  function automatic bit hclk_register(logic [11:0] address);
    if (address == ID || address == STATUS)
      return 1;
    return address >= 12'h100 && address < 12'h180 && address[4:0] < 5'h10;
  endfunction

  function automatic bit exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd != 0)
      $fclose(fd);
    return fd != 0;
  endfunction

  function automatic int drops_of(logic [31:0] slot_status);
    return int'(slot_status[31:24]);
  endfunction

  function automatic bit bank_in(logic [31:0] slot_status, logic [1:0] state);
    return slot_status[19:18] == state || slot_status[21:20] == state;
  endfunction

  // Each bench thread (main, one per slot, one in the background) hands its
  // register accesses, waits and slot procedures to a server process of its
  // own. Verilator copies a task into every place that calls it, and with
  // these loops at every call the simulator grew too large to compile.
  localparam int CALLERS = 6;
  localparam int MAIN = 0;
  localparam int BACKGROUND = 5;

  localparam int OP_ACCESS = 0;
  localparam int OP_READ_CORE = 1;
  localparam int OP_EXPECT = 2;
  localparam int OP_WAIT_FRAME = 3;
  localparam int OP_WAIT_STATUS = 4;
  localparam int OP_WAIT_SLOT = 5;
  localparam int OP_WAIT_PERIOD = 6;
  localparam int OP_CONFIGURE = 7;
  localparam int OP_ENABLE = 8;
  localparam int OP_RECORD_START = 9;
  localparam int OP_PLAY = 10;
  localparam int OP_END_SLOT = 11;

  localparam int UNTIL_BANK_OPEN = 0;
  localparam int UNTIL_PLAYING = 1;
  localparam int UNTIL_IDLE = 2;

  bit op_busy [CALLERS];
  event op_posted;
  event op_finished;
  int op_code [CALLERS];
  longint op_arg [CALLERS][5];
  string op_text [CALLERS];
  logic [31:0] op_data [CALLERS];
  int op_resp [CALLERS];
  int op_waits [CALLERS];
  bit op_ok [CALLERS];

  // server side: bus access
  task automatic bus(input logic [11:0] address, input bit write, input logic [2:0] size,
                     input logic [31:0] wdata, input int expect_resp, output logic [31:0] rdata,
                     output int resp, output int waits);
    ahb.access(address, write, size, wdata, expect_resp, rdata, resp, waits);
    if (!write && resp == OKAY && hresetn && hclk_register(address) && waits != 0)
      fail($sformatf("read of 0x%03h took %0d wait states", address, waits));
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] value);
    int resp;
    int waits;
    bus(address, 0, 3'd2, '0, OKAY, value, resp, waits);
  endtask

  task automatic bus_write(logic [11:0] address, logic [31:0] value, int expect_resp);
    logic [31:0] rdata;
    int resp;
    int waits;
    bus(address, 1, 3'd2, value, expect_resp, rdata, resp, waits);
  endtask

  // Core registers answer ERROR in core reset, which is allowed only around one.
  task automatic core_read(input logic [11:0] address, output logic [31:0] value);
    int resp;
    int waits;
    forever begin
      ahb.access(address, 0, 3'd2, '0, core_quiet ? EITHER : OKAY, value, resp, waits);
      if (resp == OKAY || !core_quiet)
        break;
      #100;
    end
  endtask

  // The string arguments of these tasks end up in variables that all servers
  // share in Verilator, so a message is taken from op_text[caller] after the wait.
  task automatic expect_value(int caller, logic [11:0] address, logic [31:0] value);
    logic [31:0] got;
    bus_read(address, got);
    if (got !== value)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", op_text[caller], address, got,
                     value));
  endtask

  // Frames never come faster than one each four core cycles, so the wait
  // sleeps that long for each frame still to go.
  task automatic frame_wait(longint target);
    logic [31:0] value;
    longint frame;
    longint last_frame;
    realtime last_move;
    last_frame = -1;
    last_move = $realtime;
    forever begin
      core_read(FRAME_COUNT, value);
      frame = longint'(value);
      if (frame >= target)
        return;
      if (frame != last_frame) begin
        last_frame = frame;
        last_move = $realtime;
      end else if ($realtime - last_move > 20000) begin
        fatal($sformatf("frame count stuck at %0d", frame));
      end
      if (target - frame > 16)
        #(real'(target - frame - 8) * 4.0 * core_period);
      else
        #20;
    end
  endtask

  task automatic status_wait(int caller, logic [31:0] mask, logic [31:0] value, int timeout_ns);
    logic [31:0] status;
    realtime limit;
    limit = $realtime + timeout_ns;
    forever begin
      bus_read(STATUS, status);
      if ((status & mask) == value)
        return;
      if ($realtime > limit) begin
        fail($sformatf("%s: STATUS 0x%08h after %0d ns", op_text[caller], status, timeout_ns));
        return;
      end
      #20;
    end
  endtask

  task automatic slot_wait(input int slot, input int condition, input int timeout_ns,
                           output bit ok, output logic [31:0] status);
    realtime limit;
    string what;
    limit = $realtime + timeout_ns;
    ok = 0;
    forever begin
      core_read(slot_reg(slot, SLOT_STATUS), status);
      if (condition == UNTIL_BANK_OPEN && bank_in(status, BANK_OPEN) ||
          condition == UNTIL_PLAYING && status[17] || condition == UNTIL_IDLE && !status[16]) begin
        ok = 1;
        return;
      end
      if ($realtime > limit) begin
        what = condition == UNTIL_BANK_OPEN ? "no bank open" :
               condition == UNTIL_PLAYING ? "periods not running" : "still busy";
        fail($sformatf("slot %0d: %s (SLOT_STATUS 0x%08h)", slot, what, status));
        return;
      end
      #(condition == UNTIL_BANK_OPEN ? 50 : 200);
    end
  endtask

  // COUNT must still be n-1 shortly before the boundary of period n and be n shortly after.
  task automatic period_wait(input int set, input int n, output bit ok);
    logic [31:0] value;
    int slot;
    slot = set_slot(set);
    ok = 0;
    core_read(FRAME_COUNT, value);
    if (n > 0 && longint'(value) < boundary(set, n) - 64) begin
      frame_wait(boundary(set, n) - 64);
      core_read(slot_reg(slot, SLOT_STATUS), value);
      if (value[15:0] != 16'(n - 1))
        fail($sformatf("slot %0d: COUNT %0d at frame %0d, period %0d starts at %0d", slot,
                       value[15:0], boundary(set, n) - 64, n, boundary(set, n)));
    end
    frame_wait(boundary(set, n) + 32);
    for (int poll = 0; poll < 40; poll++) begin
      core_read(slot_reg(slot, SLOT_STATUS), value);
      if (value[17] && value[15:0] == 16'(n)) begin
        ok = 1;
        return;
      end
      if (value[15:0] > 16'(n))
        break;
    end
    fail($sformatf("slot %0d: SLOT_STATUS 0x%08h in period %0d, which starts at frame %0d", slot,
                   value, n, boundary(set, n)));
  endtask

  task automatic send_symbol(int set, int symbol, int gap);
    int beats;
    beats = beats_of(set);
    source.send(set_slot(set), set_slot(set), set * SOURCE_DEPTH + symbol * beats, beats, 1, gap);
    source.finish(set_slot(set));
  endtask

  // server side: slot procedures
  task automatic configure(int caller, int set);
    int slot;
    slot = set_slot(set);
    bus_write(slot_reg(slot, SLOT_CFG), cfg(set, 0), OKAY);
    bus_write(slot_reg(slot, NCO_FREQ), cfg(set, 1), OKAY);
    bus_write(slot_reg(slot, GAIN), cfg(set, 2), OKAY);
    op_text[caller] = "configuration read back";
    expect_value(caller, slot_reg(slot, SLOT_CFG), cfg(set, 0));
    expect_value(caller, slot_reg(slot, NCO_FREQ), cfg(set, 1));
    expect_value(caller, slot_reg(slot, GAIN), cfg(set, 2));
    slot_gain[slot] = cfg(set, 2);
  endtask

  task automatic enable(int set);
    logic [31:0] value;
    int slot;
    slot = set_slot(set);
    core_read(FRAME_COUNT, value);
    enable_frame[slot] = longint'(value);
    slot_route[slot] = route_of(set);
    started[slot] = 0;
    loaded[slot] = 0;
    bus_write(slot_reg(slot, SLOT_CTRL), cfg(set, 3), OKAY);
  endtask

  // START_FRAME of a slot whose periods have begun, and the life it starts
  task automatic record_start(int set, int periods, int ending);
    logic [31:0] value;
    logic [31:0] frame;
    longint limit;
    longint zero_from;
    int slot;
    slot = set_slot(set);
    core_read(slot_reg(slot, START_FRAME), value);
    core_read(FRAME_COUNT, frame);
    if (longint'(value) <= enable_frame[slot] || value > frame)
      fail($sformatf("slot %0d: START_FRAME %0d, enabled at frame %0d, now frame %0d", slot,
                     value, enable_frame[slot], frame));
    set_start[set] = longint'(value);

    limit = longint'(cfg(set, 6));
    zero_from = NEVER;
    if (periods < periods_of(set)) begin
      limit = period_offset(set, periods);
      if (ending != KEEP_RUNNING)
        zero_from = limit + drain_frames(set);
    end else if (cfg(set, 7) != 0) begin
      zero_from = limit;
    end
    set_life[set] = check.add_life(slot, era, set, set_start[set], limit, zero_from,
                                   slot_gain[slot], slot_route[slot]);
    started[slot] = 1;
    note($sformatf("slot %0d: START_FRAME %0d", slot, value));
  endtask

  // Period n plays zeros. The symbol meant for it goes out short of its last
  // 100 beats before the boundary, and the rest after it, when every one of
  // them must be dropped until the next sc_sos.
  task automatic late_symbol(int set, int n);
    logic [31:0] value;
    int slot;
    int beats;
    int first;
    int drops_before;
    bit ok;
    slot = set_slot(set);
    beats = beats_of(set);
    period_wait(set, n - 1, ok);
    if (!ok || n + 1 >= periods_of(set) || plan(set, n + 1) == NONE)
      return;
    first = set * SOURCE_DEPTH + int'(plan(set, n + 1)) * beats;

    frame_wait(boundary(set, n) - 1000);
    source.send(slot, slot, first, beats - 100, 1, 0);
    source.finish(slot);
    period_wait(set, n, ok);
    bus_read(STATUS, value);
    if (!value[UNDERRUN_LSB + slot])
      fail($sformatf("slot %0d: UNDERRUN not set in period %0d", slot, n));
    core_read(slot_reg(slot, SLOT_STATUS), value);
    if (!bank_in(value, BANK_OPEN))
      fail($sformatf("slot %0d: no bank open after the underrun (SLOT_STATUS 0x%08h)", slot,
                     value));
    drops_before = drops_of(value);
    source.send(slot, slot, first + beats - 100, 100, 0, 0);
    source.finish(slot);
    #200;
    core_read(slot_reg(slot, SLOT_STATUS), value);
    if (drops_of(value) != (drops_before + 100 > 255 ? 255 : drops_before + 100))
      fail($sformatf("slot %0d: DROPS %0d after 100 late beats, was %0d", slot, drops_of(value),
                     drops_before));
  endtask

  // Beats sent while the first symbol transforms find no bank open.
  task automatic send_early_beats(int caller, int set);
    logic [31:0] value;
    int slot;
    slot = set_slot(set);
    core_read(slot_reg(slot, SLOT_STATUS), value);
    if (bank_in(value, BANK_OPEN) || value[17])
      fail($sformatf("slot %0d: SLOT_STATUS 0x%08h before early beats", slot, value));
    source.send(slot, slot, set * SOURCE_DEPTH + int'(plan(set, 1)) * beats_of(set), 8, 1, 0);
    source.finish(slot);
    #100;
    core_read(slot_reg(slot, SLOT_STATUS), value);
    if (drops_of(value) != 8)
      fail($sformatf("slot %0d: DROPS %0d after 8 early beats", slot, drops_of(value)));
    op_text[caller] = "DROP after early beats";
    status_wait(caller, 1 << slot, 1 << slot, 500);
    bus_write(STATUS, 1 << slot, OKAY);
    op_text[caller] = "DROP cleared";
    status_wait(caller, 1 << slot, 0, 500);
    core_read(slot_reg(slot, SLOT_STATUS), value);
    if (drops_of(value) != 0)
      fail($sformatf("slot %0d: DROPS %0d after clearing STATUS.DROP", slot, drops_of(value)));
  endtask

  task automatic end_slot(int set, int ending);
    logic [31:0] value;
    int slot;
    int unsent;
    bit ok;
    slot = set_slot(set);
    if (ending == DISABLE_WHILE_LOADING) begin
      slot_wait(slot, UNTIL_BANK_OPEN, 5000, ok, value);
      source.send(slot, slot, set * SOURCE_DEPTH, beats_of(set), 1, 3);
      while (source.sent(slot) < 100)
        @(posedge core_clk);
    end
    bus_write(slot_reg(slot, SLOT_CTRL), cfg(set, 3) & ~32'h1, OKAY);
    unsent = beats_of(set) - source.sent(slot);
    if (ending == DISABLE_WHILE_LOADING)
      source.finish(slot);

    // The load is dropped, so the beats that follow the disable are counted
    // and no bank transforms. The disable reaches the core three to four hclk
    // cycles after its OKAY, about four beats, so 16 beats are allowed for it.
    // The three-slot bench is kept as it was.
    if (ending == DISABLE_WHILE_LOADING && NUM_SLOTS == 4) begin
      core_read(slot_reg(slot, SLOT_STATUS), value);
      if (drops_of(value) < (unsent - 16 > 255 ? 255 : unsent - 16) || bank_in(value, BANK_XFORM))
        fail($sformatf("slot %0d: SLOT_STATUS 0x%08h after a disable with %0d beats unsent", slot,
                       value, unsent));
    end
    if (ending != DISABLE_NO_WAIT)
      slot_wait(slot, UNTIL_IDLE, 120000, ok, value);
  endtask

  // One life of a slot: the plan's symbols, period by period, and how it ends.
  task automatic play(int caller, int set, int periods, int ending, bit first_sent);
    logic [31:0] value;
    int slot;
    bit underrun;
    bit ok;
    slot = set_slot(set);
    underrun = 0;

    // A local in a wait() would be shared by all slot servers, so go is polled.
    if (!first_sent) begin
      while (!go[slot])
        #20;
      slot_wait(slot, UNTIL_BANK_OPEN, 5000, ok, value);
      send_symbol(set, int'(plan(set, 0)), 0);
      symbols_sent[slot]++;
    end
    loaded[slot] = 1;
    if (early_beats[slot])
      send_early_beats(caller, set);

    slot_wait(slot, UNTIL_PLAYING, 80000, ok, value);
    if (!ok)
      return;
    record_start(set, periods, ending);
    for (int n = 1; n < periods && ok; n++) begin
      if (plan(set, n) == NONE) begin
        underrun = 1;
        late_symbol(set, n);
      end else begin
        period_wait(set, n - 1, ok);
        slot_wait(slot, UNTIL_BANK_OPEN, 5000, ok, value);
        if (ok) begin
          send_symbol(set, int'(plan(set, n)), 0);
          symbols_sent[slot]++;
          last_load_end[slot] = $realtime;
        end
      end
    end
    period_wait(set, periods - 1, ok);
    bus_read(STATUS, value);
    if (value[UNDERRUN_LSB + slot] != underrun)
      fail($sformatf("slot %0d: UNDERRUN %0d in its last period", slot,
                     value[UNDERRUN_LSB + slot]));
    if (ending != KEEP_RUNNING)
      end_slot(set, ending);
  endtask

  task automatic serve(int caller);
    forever begin
      while (!op_busy[caller])
        @(op_posted);
      case (op_code[caller])
        OP_ACCESS:
          bus(12'(op_arg[caller][0]), op_arg[caller][1] != 0, 3'(op_arg[caller][2]),
              32'(op_arg[caller][3]), int'(op_arg[caller][4]), op_data[caller], op_resp[caller],
              op_waits[caller]);
        OP_READ_CORE: core_read(12'(op_arg[caller][0]), op_data[caller]);
        OP_EXPECT: expect_value(caller, 12'(op_arg[caller][0]), 32'(op_arg[caller][1]));
        OP_WAIT_FRAME: frame_wait(op_arg[caller][0]);
        OP_WAIT_STATUS:
          status_wait(caller, 32'(op_arg[caller][0]), 32'(op_arg[caller][1]),
                      int'(op_arg[caller][2]));
        OP_WAIT_SLOT:
          slot_wait(int'(op_arg[caller][0]), int'(op_arg[caller][1]), int'(op_arg[caller][2]),
                    op_ok[caller], op_data[caller]);
        OP_WAIT_PERIOD: period_wait(int'(op_arg[caller][0]), int'(op_arg[caller][1]), op_ok[caller]);
        OP_CONFIGURE: configure(caller, int'(op_arg[caller][0]));
        OP_ENABLE: enable(int'(op_arg[caller][0]));
        OP_RECORD_START:
          record_start(int'(op_arg[caller][0]), int'(op_arg[caller][1]), int'(op_arg[caller][2]));
        OP_PLAY:
          play(caller, int'(op_arg[caller][0]), int'(op_arg[caller][1]), int'(op_arg[caller][2]),
               op_arg[caller][3] != 0);
        default: end_slot(int'(op_arg[caller][0]), int'(op_arg[caller][1]));
      endcase
      op_busy[caller] = 0;
      ->op_finished;
    end
  endtask

  initial begin
    for (int c = 0; c < CALLERS; c++) begin
      automatic int caller = c;
      op_busy[c] = 0;
      fork
        serve(caller);
      join_none
    end
  end

  // caller side
  task automatic post(int caller, int code, longint arg0 = 0, longint arg1 = 0,
                      longint arg2 = 0, longint arg3 = 0, longint arg4 = 0, string text = "");
    while (op_busy[caller])
      @(op_finished);
    op_code[caller] = code;
    op_arg[caller][0] = arg0;
    op_arg[caller][1] = arg1;
    op_arg[caller][2] = arg2;
    op_arg[caller][3] = arg3;
    op_arg[caller][4] = arg4;
    op_text[caller] = text;
    op_busy[caller] = 1;
    ->op_posted;
  endtask

  task automatic call(int caller, int code, longint arg0 = 0, longint arg1 = 0,
                      longint arg2 = 0, longint arg3 = 0, longint arg4 = 0, string text = "");
    post(caller, code, arg0, arg1, arg2, arg3, arg4, text);
    while (op_busy[caller])
      @(op_finished);
  endtask

  task automatic access(int caller, logic [11:0] address, bit write, logic [2:0] size,
                        logic [31:0] value, int expect_resp);
    call(caller, OP_ACCESS, address, write, size, value, expect_resp);
  endtask

  task automatic write_reg(int caller, logic [11:0] address, logic [31:0] value,
                           int expect_resp = OKAY);
    call(caller, OP_ACCESS, address, 1, 2, value, expect_resp);
  endtask

  task automatic read_reg(input int caller, input logic [11:0] address, output logic [31:0] value);
    call(caller, OP_ACCESS, address, 0, 2, 0, OKAY);
    value = op_data[caller];
  endtask

  task automatic expect_reg(int caller, logic [11:0] address, logic [31:0] value, string what);
    call(caller, OP_EXPECT, address, value, 0, 0, 0, what);
  endtask

  task automatic read_core(input int caller, input logic [11:0] address,
                           output logic [31:0] value);
    call(caller, OP_READ_CORE, address);
    value = op_data[caller];
  endtask

  task automatic read_frame(input int caller, output longint frame);
    call(caller, OP_READ_CORE, FRAME_COUNT);
    frame = longint'(op_data[caller]);
  endtask

  task automatic read_slot_status(input int caller, input int slot, output logic [31:0] value);
    call(caller, OP_READ_CORE, slot_reg(slot, SLOT_STATUS));
    value = op_data[caller];
  endtask

  task automatic wait_frame(int caller, longint target);
    call(caller, OP_WAIT_FRAME, target);
  endtask

  task automatic wait_status(int caller, logic [31:0] mask, logic [31:0] value, int timeout_ns,
                             string what);
    call(caller, OP_WAIT_STATUS, mask, value, timeout_ns, 0, 0, what);
  endtask

  task automatic wait_slot(input int caller, input int slot, input int condition,
                           input int timeout_ns, output bit ok);
    call(caller, OP_WAIT_SLOT, slot, condition, timeout_ns);
    ok = op_ok[caller];
  endtask

  task automatic wait_period(input int set, input int n, output bit ok);
    call(slot_caller(set), OP_WAIT_PERIOD, set, n);
    ok = op_ok[slot_caller(set)];
  endtask

  task automatic setup(int set);
    call(slot_caller(set), OP_CONFIGURE, set);
    call(slot_caller(set), OP_ENABLE, set);
  endtask

  task automatic play_now(int set, int periods, int ending);
    call(slot_caller(set), OP_PLAY, set, periods, ending, 0);
  endtask

  // scenario files
  task automatic load_set(int set, string base);
    int beats;
    set_used[set] = 0;
    if (!exists({base, ".cfg"}))
      return;
    if (!exists({base, "_in.hex"}) || !exists({base, "_out.hex"}))
      fatal($sformatf("%s: input or output stream missing", base));
    $readmemh({base, ".cfg"}, cfg_words, set * 32);
    beats = mode_of(set) == 2 ? 512 : 1024;
    if (mode_of(set) == 3 || periods_of(set) < 1 || periods_of(set) > 16)
      fatal($sformatf("%s.cfg: mode %0d, %0d periods", base, mode_of(set), periods_of(set)));
    if (cfg(set, 4) * beats > SOURCE_DEPTH || cfg(set, 6) > CHECK_FRAMES)
      fatal($sformatf("%s: %0d symbols and %0d frames do not fit the bench", base, cfg(set, 4),
                      cfg(set, 6)));
    if (plan(set, 0) == NONE)
      fatal($sformatf("%s.cfg: period 0 has no symbol", base));
    source.load(set, {base, "_in.hex"});
    check.load(set, {base, "_out.hex"}, int'(cfg(set, 6)));
    set_used[set] = 1;
  endtask

  task automatic load_scenario(string scenario, int needed_sets);
    folder = {"tests/cases/", scenario, "/"};
    if (!exists({folder, "twiddle.hex"}))
      fatal({folder, "twiddle.hex is missing"});
    $readmemh({folder, "twiddle.hex"}, twiddle);
    for (int set = 0; set < 4; set++)
      load_set(set, {folder, $sformatf("slot%0d", set)});
    load_set(4, {folder, "slot0b"});
    for (int set = 0; set < 5; set++)
      if (needed_sets[set] && !set_used[set])
        fatal($sformatf("%s: stream set %0d is missing", scenario, set));
  endtask

  // power-up and register defaults
  task automatic power_up();
    logic [31:0] value;
    #20;
    ahb.armed = 1;
    lanes.armed = 1;
    ready_armed = 1;
    #80;
    #3.3 dac_rst_n = 1'b1;
    #7.9 core_rst_n = 1'b1;
    #5.1 hresetn = 1'b1;
    #40;
    wait_status(MAIN, 1 << CORE_RESET_BIT | 1 << DAC_RESET_BIT, 0, 2000, "leaving reset");
    planned_epochs = 1;
    epoch_era[0] = 0;
    epoch_base[0] = 0;
    epoch_cap[0] = -1;

    read_reg(MAIN, ID, value);
    if (value != 32'h4647_0000 + NUM_SLOTS)
      fatal($sformatf("ID reads 0x%08h, the bench expects %0d slots", value, NUM_SLOTS));
  endtask

  task automatic check_defaults();
    logic [31:0] value;
    read_reg(MAIN, STATUS, value);
    if (value != 0)
      fail($sformatf("STATUS 0x%08h after power-up", value));
    for (int slot = 0; slot < map_slots; slot++) begin
      bit built;
      built = slot < NUM_SLOTS;
      expect_reg(MAIN, slot_reg(slot, SLOT_CTRL), 0, "SLOT_CTRL default");
      expect_reg(MAIN, slot_reg(slot, SLOT_CFG), built ? SLOT_CFG_RESET : 0, "SLOT_CFG default");
      expect_reg(MAIN, slot_reg(slot, NCO_FREQ), 0, "NCO_FREQ default");
      expect_reg(MAIN, slot_reg(slot, GAIN), built ? GAIN_RESET : 0, "GAIN default");
      expect_reg(MAIN, slot_reg(slot, SLOT_STATUS), 0, "SLOT_STATUS default");
      expect_reg(MAIN, slot_reg(slot, START_FRAME), 0, "START_FRAME default");
    end
  endtask

  // twiddle table, sixteen writes at a time back to back
  task automatic load_twiddles();
    for (int group = 0; group < 32; group++) begin
      ahb.acquire();
      for (int i = 0; i < group_size; i++)
        ahb.set_entry(i, TWIDDLE + 12'((group * 16 + i) * 4), 1, twiddle[group * 16 + i], OKAY);
      ahb.run(group_size, 1);
      ahb.release_bus();
    end
    for (int k = 0; k < 512; k += 37)
      expect_reg(MAIN, TWIDDLE + 12'(k * 4), twiddle[k], $sformatf("TWIDDLE[%0d]", k));
  endtask

  task automatic start_run(string scenario, int needed_sets);
    load_scenario(scenario, needed_sets);
    power_up();
    check_defaults();
    load_twiddles();
  endtask

  function automatic int planned_ending(int set);
    return cfg(set, 7) != 0 ? DISABLE : KEEP_RUNNING;
  endfunction

  // Periods other than 0 cut every slot's plan short.
  task automatic play_all(int sets, bit all_go, int periods = 0, int ending = KEEP_RUNNING);
    for (int set = 0; set < 5; set++) begin
      if (sets[set]) begin
        if (all_go)
          go[set_slot(set)] = 1;
        if (periods == 0)
          post(slot_caller(set), OP_PLAY, set, periods_of(set), planned_ending(set), 0);
        else
          post(slot_caller(set), OP_PLAY, set, periods, ending, 0);
      end
    end
  endtask

  // Run on until the last frame that can still be checked has been sent out.
  // An antenna is known up to the end of the shortest stream routed to it,
  // or for good when each of its slots ends in a drain.
  task automatic finish_lives();
    longint target;
    target = 0;
    while (op_busy[1] || op_busy[2] || op_busy[3] || op_busy[4])
      @(op_finished);
    for (int antenna = 0; antenna < 2; antenna++) begin
      longint known;
      longint drained;
      known = NEVER;
      drained = 0;
      for (int id = 0; id < check.life_count; id++) begin
        longint end_frame;
        if (check.life_era[id] != era || !check.life_route[id][antenna])
          continue;
        end_frame = check.life_start[id] + check.life_limit[id];
        if (check.life_zero[id] == NEVER && end_frame < known)
          known = end_frame;
        if (check.life_zero[id] != NEVER)
          end_frame = check.life_start[id] + check.life_zero[id] + 256;
        if (end_frame > drained)
          drained = end_frame;
      end
      if (known == NEVER)
        known = drained;
      if (known > target)
        target = known;
    end
    wait_frame(MAIN, target + 64);
    #500;
  endtask

  // resets
  task automatic plan_epoch(longint base);
    if (planned_epochs < 16) begin
      epoch_era[planned_epochs] = era;
      epoch_base[planned_epochs] = base;
      epoch_cap[planned_epochs] = -1;
    end
    planned_epochs++;
  endtask

  // Releases a reset so that the AHB sequence placed in ahb.seq_* has its first
  // address phase, and the beat queued here is on the port, in the first
  // cycle of each clock after the edge.
  bit first_access_done;

  task automatic first_cycle_access(int count);
    ahb.run(count, 1);
    ahb.release_bus();
    first_access_done = 1;
  endtask

  task automatic release_reset(int which, int ahb_count, int channel, int beat_slot,
                               int beat_first, int beat_count, bit beat_sos);
    first_access_done = 0;
    ahb.acquire();
    @(negedge hclk);
    fork
      first_cycle_access(ahb_count);
    join_none
    @(posedge hclk);
    @(posedge core_clk);
    #0.2;
    source.send(channel, beat_slot, beat_first, beat_count, beat_sos, 0);
    @(posedge core_clk);
    #0.3;
    case (which)
      0: core_rst_n = 1'b1;
      1: hresetn = 1'b1;
      default: dac_rst_n = 1'b1;
    endcase
    wait (first_access_done);
  endtask

  // A background reader keeps the bus busy when a reset arrives.
  bit traffic_on = 0;
  bit traffic_running = 0;

  task automatic traffic();
    traffic_running = 1;
    while (traffic_on)
      access(BACKGROUND, FRAME_COUNT, 0, 3'd2, '0, EITHER);
    traffic_running = 0;
  endtask

  task automatic start_traffic();
    traffic_on = 1;
    fork
      traffic();
    join_none
    #30;
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
    wait (!traffic_running);
  endtask

  task automatic core_reset_quietly(int cycles);
    core_quiet = 1;
    lanes.allow_stop = 1;
    @(posedge core_clk);
    #0.4 core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #0.4 core_rst_n = 1'b1;
    era++;
    plan_epoch(0);
    wait_status(MAIN, 1 << CORE_RESET_BIT, 0, 2000, "leaving core reset");
    core_quiet = 0;
    wait (lanes.epochs == planned_epochs);
    lanes.allow_stop = 0;
  endtask

  // After dac_rst_n the first sample at the lanes must be the frame that
  // FRAME_COUNT names while the frames are stopped.
  task automatic dac_reset_start(int cycles, output longint frozen);
    longint again;
    lanes.allow_stop = 1;
    @(posedge dac_clk);
    #0.7 dac_rst_n = 1'b0;
    wait_status(MAIN, 1 << DAC_RESET_BIT, 1 << DAC_RESET_BIT, 500, "DAC_RESET");
    repeat (cycles) @(posedge dac_clk);
    read_frame(MAIN, frozen);
    #40;
    read_frame(MAIN, again);
    if (again != frozen)
      fail($sformatf("frames go on during dac_rst_n: %0d then %0d", frozen, again));
    plan_epoch(frozen);
  endtask

  task automatic dac_reset_end();
    wait_status(MAIN, 1 << DAC_RESET_BIT, 0, 500, "DAC_RESET cleared");
    wait (lanes.epochs == planned_epochs);
    lanes.allow_stop = 0;
  endtask

  // After a converter reset the sequencer has its sixteen frames out before
  // the first sample reaches the lanes, so the frames never run free for long
  // at 491.52 MHz. The converter is therefore run at 1.5 ns for a while: it
  // then asks for more than the core can give, the FIFO stays empty and
  // FRAME_COUNT advances at the core's own rate. UNDERFLOW shows that the
  // FIFO ran dry, and a converter reset afterwards clears it.
  task automatic measure_throughput();
    logic [31:0] value;
    longint frozen;
    longint first_frame;
    longint last_frame;
    longint first_cycle;
    longint last_cycle;
    real per_sample;

    epoch_cap[planned_epochs - 1] = lanes.count;
    dac_period = 1.5;
    #300;
    read_frame(MAIN, first_frame);
    first_cycle = core_cycles;
    #5000;
    read_frame(MAIN, last_frame);
    last_cycle = core_cycles;
    read_reg(MAIN, STATUS, value);
    if (!value[UNDERFLOW_BIT])
      fail("throughput: the FIFO never ran dry with the fast converter clock");
    dac_period = DAC_PERIOD;
    #20;

    dac_reset_start(8, frozen);
    @(posedge dac_clk);
    #0.7 dac_rst_n = 1'b1;
    dac_reset_end();
    read_reg(MAIN, STATUS, value);
    if (value[UNDERFLOW_BIT])
      fail("UNDERFLOW still set after dac reset");

    per_sample = real'(last_cycle - first_cycle) / real'(last_frame - first_frame);
    note($sformatf("throughput: %0d frames in %0d core cycles", last_frame - first_frame,
                   last_cycle - first_cycle));
    $display("FIGURE cycles_per_sample %0.3f", per_sample);
    if (per_sample > 4.0)
      fail($sformatf("%0.3f core cycles per sample, more than 4.0", per_sample));
  endtask

  // runs
  task automatic run_plain(int sets, int periods = 0, int ending = KEEP_RUNNING);
    for (int set = 0; set < 4; set++)
      if (sets[set])
        setup(set);
    play_all(sets, 1, periods, ending);
    finish_lives();
  endtask

  // The extended stream, then one life of product_clip on each built slot in
  // turn. Its transform clamps twiddle products both ways, and each slot has a
  // multiplier of its own, so each slot's clamp values reach the antennas.
  task automatic run_extended();
    run_plain(NUM_SLOTS == 4 ? 'b1111 : 'b0100);
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      second_slot = slot;
      go[slot] = 1;
      setup(4);
      play_now(4, periods_of(4), planned_ending(4));
      finish_lives();
    end
  endtask

  task automatic run_workload();
    longint latest;
    for (int set = 0; set < NUM_SLOTS; set++)
      call(slot_caller(set), OP_CONFIGURE, set);
    for (int set = 0; set < NUM_SLOTS; set++)
      call(slot_caller(set), OP_ENABLE, set);
    play_all(NUM_SLOTS == 4 ? 'b1111 : 'b0111, 1);

    wait (started[0] && started[1] && started[2] && (started[3] || NUM_SLOTS < 4));
    latest = 0;
    for (int set = 0; set < NUM_SLOTS; set++)
      if (set_start[set] > latest)
        latest = set_start[set];
    wait_frame(MAIN, latest + 2000);
    measure_throughput();
    finish_lives();
  endtask

  // input rules around slot 1's carrier
  task automatic run_nr_single();
    logic [31:0] value;
    bit ok;

    // disabled slot
    source.send(SPARE, 0, -1, 5, 1, 0);
    source.finish(SPARE);
    #100;
    read_slot_status(MAIN, 0, value);
    if (drops_of(value) != 5)
      fail($sformatf("slot 0: DROPS %0d after 5 beats while disabled", drops_of(value)));
    wait_status(MAIN, 32'h1f, 32'h01, 500, "DROP[0] after beats to a disabled slot");
    write_reg(MAIN, STATUS, 32'h1);
    wait_status(MAIN, 32'h1f, 0, 500, "DROP[0] cleared");
    read_slot_status(MAIN, 0, value);
    if (drops_of(value) != 0)
      fail($sformatf("slot 0: DROPS %0d after clearing", drops_of(value)));

    disable_before_start(1);
    setup(1);
    wait_slot(MAIN, 1, UNTIL_BANK_OPEN, 5000, ok);

    // a bank waiting for sc_sos drops beats without it
    source.send(1, 1, -1, 4, 0, 0);
    source.finish(1);

    // sc_sos in the middle of a load starts the symbol again
    source.send(1, 1, -1, 100, 1, 0);
    source.finish(1);
    read_slot_status(MAIN, 1, value);
    if (drops_of(value) != 4 || !bank_in(value, BANK_OPEN))
      fail($sformatf("slot 1: SLOT_STATUS 0x%08h while loading, 4 drops expected", value));

    // Beats for slot 3 go in between those of the symbol. Taken by any slot,
    // they would spoil the symbol or show as another slot's drop.
    source.send(SPARE, UNBUILT, -1, 300, 1, 0);
    send_symbol(1, int'(plan(1, 0)), 0);
    source.finish(SPARE);

    // beats past N/2 find no bank open
    source.send(1, 1, -1, 3, 1, 0);
    source.finish(1);
    #100;
    read_slot_status(MAIN, 1, value);
    if (drops_of(value) != 7 || bank_in(value, BANK_OPEN) || !bank_in(value, BANK_XFORM))
      fail($sformatf("slot 1: SLOT_STATUS 0x%08h after a full symbol, 7 drops expected", value));
    // slots 0 and 2 count nothing
    for (int slot = 0; slot < NUM_SLOTS; slot += 2) begin
      read_slot_status(MAIN, slot, value);
      if (drops_of(value) != 0)
        fail($sformatf("slot %0d: DROPS %0d after beats for slot 3", slot, drops_of(value)));
    end
    // A built slot 3 counts them, saturating at 255.
    expect_reg(MAIN, slot_reg(UNBUILT, SLOT_STATUS), NUM_SLOTS == 4 ? 32'hff00_0000 : 0,
               "SLOT_STATUS of slot 3 after its beats");
    wait_status(MAIN, 32'h1f, 32'h02 | 1 << SLOT3_FLAG, 500, {"DROP[1] and ", SLOT3_FLAG_NAME});

    // each W1C bit clears its own flag only
    write_reg(MAIN, STATUS, 32'h0000_0f00 | 32'h1f & ~(32'h02 | 1 << SLOT3_FLAG));
    #100;
    read_reg(MAIN, STATUS, value);
    if ((value & 32'h1f) != (32'h02 | 1 << SLOT3_FLAG))
      fail($sformatf("STATUS 0x%08h after a clear of the other flags", value));
    write_reg(MAIN, STATUS, 32'h2);
    wait_status(MAIN, 32'h1f, 1 << SLOT3_FLAG, 500, {SLOT3_FLAG_NAME, " after clearing DROP[1]"});
    read_slot_status(MAIN, 1, value);
    if (drops_of(value) != 0)
      fail($sformatf("slot 1: DROPS %0d after clearing STATUS.DROP[1]", drops_of(value)));
    write_reg(MAIN, STATUS, 1 << SLOT3_FLAG);
    wait_status(MAIN, 32'h1f, 0, 500, {SLOT3_FLAG_NAME, " cleared"});
    if (NUM_SLOTS == 4) begin
      read_slot_status(MAIN, UNBUILT, value);
      if (drops_of(value) != 0)
        fail($sformatf("slot 3: DROPS %0d after clearing STATUS.DROP[3]", drops_of(value)));
    end

    call(slot_caller(1), OP_PLAY, 1, periods_of(1), planned_ending(1), 1);

    // enabled again once idle and gated
    go[1] = 1;
    call(slot_caller(1), OP_ENABLE, 1);
    play_now(1, 1, DISABLE);
    finish_lives();
  endtask

  task automatic run_staggered();
    for (int set = 0; set < 3; set++)
      setup(set);
    early_beats[2] = 1;
    play_all('b0111, 0);
    go[0] = 1;
    #7000;
    go[1] = 1;
    #6000;
    go[2] = 1;
    finish_lives();
  endtask

  // slot 0 as NR, then as LTE after a drain
  task automatic run_mode_change();
    logic [31:0] value;
    longint drain_start;
    bit ok;
    if (cfg(0, 7) == 0)
      fatal("mode_change: the first life must end with a drain");
    setup(0);
    write_reg(MAIN, slot_reg(0, SLOT_CFG), cfg(4, 0), ERROR);
    expect_reg(MAIN, slot_reg(0, SLOT_CFG), cfg(0, 0), "SLOT_CFG after a refused write");
    go[0] = 1;
    play_now(0, periods_of(0), DISABLE_NO_WAIT);

    // refused while the slot drains, and an enable that waits for idle
    write_reg(MAIN, slot_reg(0, SLOT_CFG), cfg(4, 0), ERROR);
    drain_start = boundary(0, periods_of(0));
    wait_frame(MAIN, drain_start - 64);
    read_slot_status(MAIN, 0, value);
    if (!value[16] || !value[17])
      fail($sformatf("slot 0: SLOT_STATUS 0x%08h before the drain", value));
    wait_frame(MAIN, drain_start + 16);
    read_slot_status(MAIN, 0, value);
    if (!value[16] || value[17])
      fail($sformatf("slot 0: SLOT_STATUS 0x%08h at the start of the drain", value));
    write_reg(MAIN, slot_reg(0, SLOT_CTRL), cfg(0, 3));
    wait_frame(MAIN, drain_start + drain_frames(0) + 400);
    read_slot_status(MAIN, 0, value);
    if (!value[16] || value[17] || !bank_in(value, BANK_OPEN))
      fail($sformatf("slot 0: SLOT_STATUS 0x%08h after an enable written in the drain", value));
    write_reg(MAIN, slot_reg(0, SLOT_CFG), cfg(4, 0), ERROR);

    // disabled before period 0, the slot is idle at once
    write_reg(MAIN, slot_reg(0, SLOT_CTRL), 0);
    wait_slot(MAIN, 0, UNTIL_IDLE, 1000, ok);
    expect_reg(MAIN, slot_reg(0, SLOT_CFG), cfg(0, 0), "SLOT_CFG after refused writes");

    setup(4);
    play_now(4, periods_of(4), planned_ending(4));
    finish_lives();
  endtask

  // Enabled and disabled again before period 0, a slot goes idle at once.
  task automatic disable_before_start(int slot);
    logic [31:0] value;
    bit ok;
    write_reg(MAIN, slot_reg(slot, SLOT_CTRL), 32'h1);
    wait_slot(MAIN, slot, UNTIL_BANK_OPEN, 5000, ok);
    write_reg(MAIN, slot_reg(slot, SLOT_CTRL), 32'h0);
    wait_slot(MAIN, slot, UNTIL_IDLE, 1000, ok);
    read_slot_status(MAIN, slot, value);
    if (value[23:0] != 0)
      fail($sformatf("slot %0d: SLOT_STATUS 0x%08h after a disable before period 0", slot, value));
  endtask

  // slot 2 disabled before period 0 and in mid-symbol, core reset while it is gated,
  // then a second life
  task automatic run_disable();
    if (cfg(2, 7) == 0)
      fatal("disable: the plan must end with a drain");
    disable_before_start(2);
    setup(2);
    go[2] = 1;
    play_now(2, periods_of(2), DISABLE_WHILE_LOADING);
    finish_lives();

    // the shortest core reset that the interface allows
    core_reset_quietly(4);
    expect_reg(MAIN, slot_reg(2, SLOT_STATUS), 0, "SLOT_STATUS after core reset");
    expect_reg(MAIN, slot_reg(2, SLOT_CTRL), cfg(2, 3) & ~32'h1, "SLOT_CTRL through core reset");

    call(slot_caller(2), OP_ENABLE, 2);
    play_now(2, 1, DISABLE);
    finish_lives();

    long_life();
  endtask

  // Slot 2's third life plays one symbol at a gain of 4.0, so that both
  // antenna sums clip both ways, and then gets no symbol at all. Every later
  // period is an underrun, and COUNT must still step at each boundary, past 128.
  // The plan ends with two underrun periods, so the stream is followed by exact
  // zeros for as long as the slot runs on.
  localparam int LONG_PERIODS = 131;

  task automatic long_life();
    logic [31:0] value;
    int id;
    bit ok;
    setup(4);
    wait_slot(MAIN, 2, UNTIL_BANK_OPEN, 5000, ok);
    send_symbol(4, int'(plan(4, 0)), 0);
    wait_slot(MAIN, 2, UNTIL_PLAYING, 80000, ok);
    if (!ok)
      return;
    call(slot_caller(4), OP_RECORD_START, 4, periods_of(4), KEEP_RUNNING);
    id = set_life[4];
    check.cut_life(id, check.life_limit[id], check.life_limit[id]);

    for (int n = 1; n <= LONG_PERIODS && ok; n++) begin
      wait_period(4, n, ok);
      if (n <= 2 || n == LONG_PERIODS) begin
        read_reg(MAIN, STATUS, value);
        if (!value[UNDERRUN_LSB + 2])
          fail($sformatf("slot 2: UNDERRUN not set in period %0d", n));
        read_slot_status(MAIN, 2, value);
        if (!value[16] || !value[17] || !bank_in(value, BANK_OPEN))
          fail($sformatf("slot 2: SLOT_STATUS 0x%08h in period %0d without a symbol", value, n));
      end
      if (n <= 2) begin
        write_reg(MAIN, STATUS, 1 << (UNDERRUN_LSB + 2));
        wait_status(MAIN, 1 << (UNDERRUN_LSB + 2), 0, 500, "UNDERRUN[2] cleared");
      end
    end
    call(slot_caller(4), OP_END_SLOT, 4, DISABLE);
    finish_lives();
  endtask

  // AHB responses, and configuration writes back to back
  task automatic run_ahb_b2b();
    logic [31:0] value;
    logic [11:0] unmapped [9];

    // sizes and alignment
    access(MAIN, ID, 0, 3'd0, '0, ERROR);
    access(MAIN, ID, 0, 3'd1, '0, ERROR);
    access(MAIN, slot_reg(0, NCO_FREQ), 1, 3'd0, 32'h5555_5555, ERROR);
    access(MAIN, slot_reg(0, NCO_FREQ) + 2, 0, 3'd2, '0, ERROR);
    access(MAIN, TWIDDLE + 12'd13, 0, 3'd0, '0, ERROR);
    access(MAIN, TWIDDLE, 1, 3'd1, 32'h1234_5678, ERROR);
    expect_reg(MAIN, slot_reg(0, NCO_FREQ), 0, "NCO_FREQ after a byte write");
    expect_reg(MAIN, TWIDDLE, twiddle[0], "TWIDDLE[0] after a halfword write");

    // outside the map
    unmapped = '{12'h00c, 12'h010, 12'h0fc, 12'h118, 12'h11c, 12'h178, 12'h180, 12'h400, 12'h7fc};
    for (int i = 0; i < 9; i++) begin
      access(MAIN, unmapped[i], 0, 3'd2, '0, ERROR);
      access(MAIN, unmapped[i], 1, 3'd2, 32'hffff_ffff, ERROR);
    end

    // read-only registers and a refused mode
    write_reg(MAIN, ID, 32'h0, ERROR);
    write_reg(MAIN, FRAME_COUNT, 32'h0, ERROR);
    write_reg(MAIN, slot_reg(0, SLOT_STATUS), 32'hffff_ffff, ERROR);
    write_reg(MAIN, slot_reg(0, START_FRAME), 32'hffff_ffff, ERROR);
    write_reg(MAIN, slot_reg(0, SLOT_CFG), 32'h07ff_000b, ERROR);
    expect_reg(MAIN, ID, 32'h4647_0000 + NUM_SLOTS, "ID after a write");
    expect_reg(MAIN, slot_reg(0, SLOT_CFG), SLOT_CFG_RESET, "SLOT_CFG after mode 3");
    expect_reg(MAIN, slot_reg(0, START_FRAME), 0, "START_FRAME after a write");
    write_reg(MAIN, STATUS, 32'h0);

    // Slot 3 is not built, so its block refuses every write and reads zero.
    // Built, it refuses its read-only registers and mode 3 as slot 0 does.
    if (NUM_SLOTS == 4) begin
      write_reg(MAIN, slot_reg(UNBUILT, SLOT_STATUS), 32'hffff_ffff, ERROR);
      write_reg(MAIN, slot_reg(UNBUILT, START_FRAME), 32'hffff_ffff, ERROR);
      write_reg(MAIN, slot_reg(UNBUILT, SLOT_CFG), 32'h07ff_000b, ERROR);
      expect_reg(MAIN, slot_reg(UNBUILT, SLOT_STATUS), 0, "slot 3 SLOT_STATUS after a write");
      expect_reg(MAIN, slot_reg(UNBUILT, START_FRAME), 0, "slot 3 START_FRAME after a write");
    end else begin
      for (int offset = 0; offset < 24; offset += 4)
        write_reg(MAIN, slot_reg(UNBUILT, offset), 32'hffff_ffff, ERROR);
      for (int offset = 0; offset < 24; offset += 4)
        expect_reg(MAIN, slot_reg(UNBUILT, offset), 0, "slot 3 after a write");
    end
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      expect_reg(MAIN, slot_reg(slot, SLOT_CTRL), 0, "SLOT_CTRL after writes to slot 3");
      expect_reg(MAIN, slot_reg(slot, SLOT_CFG), SLOT_CFG_RESET, "SLOT_CFG after writes to slot 3");
      expect_reg(MAIN, slot_reg(slot, NCO_FREQ), 0, "NCO_FREQ after writes to slot 3");
      expect_reg(MAIN, slot_reg(slot, GAIN), GAIN_RESET, "GAIN after writes to slot 3");
    end

    // an ERROR between two writes back to back, and a read right after a write
    ahb.acquire();
    ahb.set_entry(0, slot_reg(0, NCO_FREQ), 1, 32'h0101_0101, OKAY);
    ahb.set_entry(1, ID, 1, 32'h0, ERROR);
    ahb.set_entry(2, slot_reg(1, NCO_FREQ), 1, 32'h0202_0202, OKAY);
    ahb.set_entry(3, slot_reg(0, NCO_FREQ), 0, '0, OKAY);
    ahb.run(4, 1);
    if (ahb.seq_rdata[3] !== 32'h0101_0101)
      fail($sformatf("NCO_FREQ read right after its write gives 0x%08h", ahb.seq_rdata[3]));
    ahb.release_bus();
    expect_reg(MAIN, slot_reg(1, NCO_FREQ), 32'h0202_0202, "NCO_FREQ written after an ERROR");

    // slots 0 and 1, tuning words and gains back to back
    write_reg(MAIN, slot_reg(0, SLOT_CFG), cfg(0, 0));
    write_reg(MAIN, slot_reg(1, SLOT_CFG), cfg(1, 0));
    #100;
    ahb.acquire();
    ahb.set_entry(0, slot_reg(0, NCO_FREQ), 1, cfg(0, 1), OKAY);
    ahb.set_entry(1, slot_reg(1, NCO_FREQ), 1, cfg(1, 1), OKAY);
    ahb.set_entry(2, slot_reg(0, GAIN), 1, cfg(0, 2), OKAY);
    ahb.set_entry(3, slot_reg(1, GAIN), 1, cfg(1, 2), OKAY);
    ahb.run(4, 1);
    for (int i = 1; i < 4; i++)
      if (ahb.seq_waits[i] == 0)
        fail($sformatf("configuration write %0d back to back was not held", i));
    ahb.release_bus();
    for (int set = 0; set < 2; set++) begin
      expect_reg(MAIN, slot_reg(set, NCO_FREQ), cfg(set, 1), "NCO_FREQ back to back");
      expect_reg(MAIN, slot_reg(set, GAIN), cfg(set, 2), "GAIN back to back");
      slot_gain[set] = cfg(set, 2);
      slot_route[set] = route_of(set);
      read_frame(MAIN, enable_frame[set]);
    end

    ahb.acquire();
    ahb.set_entry(0, slot_reg(0, SLOT_CTRL), 1, cfg(0, 3), OKAY);
    ahb.set_entry(1, slot_reg(1, SLOT_CTRL), 1, cfg(1, 3), OKAY);
    ahb.run(2, 1);
    ahb.release_bus();

    play_all('b0011, 1, 1, KEEP_RUNNING);
    wait (started[0] && started[1]);
    for (int offset = 0; offset < 24; offset += 4) begin
      logic [31:0] idle;
      idle = NUM_SLOTS == 4 && offset == SLOT_CFG ? SLOT_CFG_RESET :
             NUM_SLOTS == 4 && offset == GAIN ? GAIN_RESET : 0;
      expect_reg(MAIN, slot_reg(UNBUILT, offset), idle, "slot 3 while slots 0 and 1 play");
    end
    finish_lives();
  endtask

  // The reset runs use slot 0 of the resets scenario. Its first life is cut
  // in the middle of period 0, while symbol 1 is loading.
  task automatic first_life(longint offset);
    bit ok;
    if (periods_of(0) != 2)
      fatal("resets: slot 0 must play two periods");
    setup(0);
    go[0] = 1;
    wait_slot(MAIN, 0, UNTIL_BANK_OPEN, 5000, ok);
    send_symbol(0, int'(plan(0, 0)), 0);
    wait_slot(MAIN, 0, UNTIL_PLAYING, 80000, ok);
    call(slot_caller(0), OP_RECORD_START, 0, periods_of(0), planned_ending(0));
    wait_frame(MAIN, boundary(0, 0) + offset - 150);
    source.send(0, 0, int'(plan(0, 1)) * beats_of(0), beats_of(0), 1, 0);
    wait_frame(MAIN, boundary(0, 0) + offset);
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    logic [31:0] original;
    logic [31:0] control;
    logic [31:0] gain_after;
    int first_resp;
    int pending_resp;
    longint frame;
    first_life(8 * 556);

    read_frame(MAIN, frame);
    check.cut_life(set_life[0], frame - set_start[0], NEVER);

    // The reset comes 12 ns after a twiddle write starts, when the write has
    // been passed to the core and waits for the answer. It must not be carried
    // out after the reset.
    post(BACKGROUND, OP_ACCESS, TWIDDLE + 12'd24, 1, 2, ~twiddle[6], EITHER);
    #12;
    lanes.allow_stop = 1;
    core_quiet = 1;
    #0.45 core_rst_n = 1'b0;
    source.abort(0);
    while (op_busy[BACKGROUND])
      @(op_finished);
    pending_resp = op_resp[BACKGROUND];
    wait_status(MAIN, 1 << CORE_RESET_BIT, 1 << CORE_RESET_BIT, 500, "CORE_RESET");

    // in core reset
    original = twiddle[5];
    access(MAIN, TWIDDLE + 12'd20, 0, 3'd2, '0, ERROR);
    write_reg(MAIN, TWIDDLE + 12'd20, ~original, ERROR);
    access(MAIN, FRAME_COUNT, 0, 3'd2, '0, ERROR);
    access(MAIN, slot_reg(0, SLOT_STATUS), 0, 3'd2, '0, ERROR);
    access(MAIN, slot_reg(0, START_FRAME), 0, 3'd2, '0, ERROR);
    // A write in core reset is kept and used after it: the slot gains antenna 1.
    control = cfg(0, 3) | 32'h30;
    write_reg(MAIN, slot_reg(0, SLOT_CTRL), control);
    expect_reg(MAIN, slot_reg(0, SLOT_CTRL), control, "SLOT_CTRL written in core reset");

    // First cycle after: a gain write, then a twiddle write, and a beat without
    // sc_sos. Both writes end before the hclk side sees the core out of reset,
    // so only the full copy can carry the gain.
    gain_after = {slot_gain[0][31:16] - 16'h0200, slot_gain[0][15:0] + 16'h0180};
    ahb.set_entry(0, slot_reg(0, GAIN), 1, gain_after, OKAY);
    ahb.set_entry(1, TWIDDLE + 12'd20, 1, ~original, EITHER);
    release_reset(0, 2, SPARE, 0, -1, 1, 0);
    first_resp = ahb.seq_resp[1];
    era++;
    plan_epoch(0);
    slot_gain[0] = gain_after;
    slot_route[0] = 2'b11;

    wait_status(MAIN, 1 << CORE_RESET_BIT, 0, 2000, "leaving core reset");
    core_quiet = 0;

    // The slot is still enabled, so after the full copy it opens a bank and
    // waits for a symbol. The symbol goes out unasked, because any core access
    // would carry a copy of the registers too and hide a missing one.
    #300;
    send_symbol(0, int'(plan(0, 0)), 0);
    read_slot_status(MAIN, 0, value);
    if (value[17] || !value[16] || value[15:0] != 0 || drops_of(value) != 1 ||
        !bank_in(value, BANK_XFORM))
      fail($sformatf("slot 0: SLOT_STATUS 0x%08h after core reset, a symbol and one drop expected",
                     value));

    read_core(MAIN, TWIDDLE + 12'd20, value);
    if (first_resp == ERROR && value !== original)
      fail($sformatf("TWIDDLE[5] written by an access that ended ERROR: 0x%08h", value));
    if (first_resp == OKAY && value !== ~original)
      fail($sformatf("TWIDDLE[5] not written by an access that ended OKAY: 0x%08h", value));
    note($sformatf("twiddle write in the second cycle after core reset ended %s",
                   first_resp == OKAY ? "OKAY" : "ERROR"));
    write_reg(MAIN, TWIDDLE + 12'd20, original);
    read_core(MAIN, TWIDDLE + 12'd24, value);
    if (pending_resp == ERROR && value !== twiddle[6])
      fail($sformatf("TWIDDLE[6] written by the access cut by the reset: 0x%08h", value));
    if (pending_resp == OKAY && value !== ~twiddle[6])
      fail($sformatf("TWIDDLE[6] not written by an access that ended OKAY: 0x%08h", value));
    note($sformatf("twiddle write in flight at core reset ended %s",
                   pending_resp == OKAY ? "OKAY" : "ERROR"));
    write_reg(MAIN, TWIDDLE + 12'd24, twiddle[6]);
    expect_reg(MAIN, slot_reg(0, GAIN), gain_after, "GAIN written after core reset");
    read_frame(MAIN, frame);
    if (frame > 4000)
      fail($sformatf("FRAME_COUNT %0d soon after core reset", frame));
    wait (lanes.epochs == planned_epochs);
    lanes.allow_stop = 0;

    enable_frame[0] = 0;
    call(slot_caller(0), OP_PLAY, 0, 1, KEEP_RUNNING, 1);
    finish_lives();
  endtask

  task automatic run_hclk_reset();
    logic [31:0] value;
    logic [31:0] gain_first;
    longint frame;
    int first_drops;
    bit ok;
    first_life(8 * 556);

    // sticky flags to be cleared
    source.send(SPARE, 2, -1, 3, 1, 0);
    source.finish(SPARE);
    source.send(SPARE, UNBUILT, -1, 2, 1, 0);
    source.finish(SPARE);
    wait_status(MAIN, 32'h1f, 32'h04 | 1 << SLOT3_FLAG, 500, {"DROP[2] and ", SLOT3_FLAG_NAME});

    read_frame(MAIN, frame);
    if (frame > boundary(0, 1) - 400)
      fail("hclk_reset: reset too close to the end of period 0");
    check.cut_life(set_life[0], period_offset(0, 1), period_offset(0, 1) + drain_frames(0));
    start_traffic();
    #0.45 hresetn = 1'b0;
    stop_traffic();
    repeat (3) @(posedge hclk);

    // in hclk reset: OKAY at once, nothing taken
    access(MAIN, slot_reg(1, SLOT_CTRL), 1, 3'd2, 32'h31, OKAY);
    if (op_waits[MAIN] != 0)
      fail("write in hclk reset waited");
    access(MAIN, slot_reg(1, NCO_FREQ), 1, 3'd2, 32'h0abc_def0, OKAY);
    access(MAIN, ID, 0, 3'd2, '0, OKAY);
    if (op_waits[MAIN] != 0)
      fail("read in hclk reset waited");

    // First cycle after: a gain write to an idle slot, which must be ignored
    // because the port acts on nothing until its synchronizer has let the reset
    // go, and a beat for the idle slot 1.
    gain_first = 32'h1357_2468;
    ahb.set_entry(0, slot_reg(1, GAIN), 1, gain_first, OKAY);
    source.abort(0);
    release_reset(1, 1, SPARE, 1, -1, 1, 0);
    if (ahb.seq_waits[0] != 0)
      fail($sformatf("write in the first cycle after hclk reset took %0d wait states",
                     ahb.seq_waits[0]));
    #200;

    // Registers are back at their defaults and the sticky flags are clear. DROP[1]
    // is checked below, with the count of the beat that came as the reset ended.
    read_reg(MAIN, STATUS, value);
    if ((value & (32'h0f15 | 1 << SLOT3_FLAG)) != 0)
      fail($sformatf("STATUS 0x%08h after hclk reset", value));
    expect_reg(MAIN, slot_reg(0, SLOT_CTRL), 0, "SLOT_CTRL after hclk reset");
    expect_reg(MAIN, slot_reg(0, SLOT_CFG), SLOT_CFG_RESET, "SLOT_CFG after hclk reset");
    expect_reg(MAIN, slot_reg(0, NCO_FREQ), 0, "NCO_FREQ after hclk reset");
    expect_reg(MAIN, slot_reg(0, GAIN), GAIN_RESET, "GAIN after hclk reset");
    expect_reg(MAIN, slot_reg(1, SLOT_CTRL), 0, "SLOT_CTRL written during hclk reset");
    expect_reg(MAIN, slot_reg(1, NCO_FREQ), 0, "NCO_FREQ written during hclk reset");
    expect_reg(MAIN, slot_reg(1, GAIN), GAIN_RESET,
               "GAIN written in the first cycle after hclk reset");

    // The core's flags are cleared with the first full copy after the reset, so
    // the beat of the first cycle may be counted or not. Flag and count must
    // agree, and beats after the copy must be counted.
    read_slot_status(MAIN, 1, value);
    first_drops = drops_of(value);
    read_reg(MAIN, STATUS, value);
    note($sformatf("beat in the first cycle after hclk reset: DROPS %0d, STATUS 0x%08h",
                   first_drops, value));
    if (first_drops > 1 || value[1] != (first_drops != 0))
      fail($sformatf("slot 1: DROPS %0d and STATUS 0x%08h after one beat", first_drops, value));
    source.send(SPARE, 1, -1, 2, 1, 0);
    source.finish(SPARE);
    wait_status(MAIN, 32'h1f, 32'h02, 500, "DROP[1] after hclk reset");
    read_slot_status(MAIN, 1, value);
    if (drops_of(value) != first_drops + 2)
      fail($sformatf("slot 1: DROPS %0d after two more beats", drops_of(value)));
    write_reg(MAIN, STATUS, 32'h2);
    wait_status(MAIN, 32'h1f, 0, 500, "DROP[1] cleared after hclk reset");

    // The running slot ends period 0 with its old settings, drains and goes idle.
    wait_frame(MAIN, boundary(0, 1) - 200);
    read_slot_status(MAIN, 0, value);
    if (!value[17] || value[15:0] != 0)
      fail($sformatf("slot 0: SLOT_STATUS 0x%08h near the end of period 0", value));
    wait_frame(MAIN, boundary(0, 1) + 16);
    read_slot_status(MAIN, 0, value);
    if (!value[16] || value[17])
      fail($sformatf("slot 0: SLOT_STATUS 0x%08h in the drain", value));
    wait_frame(MAIN, boundary(0, 1) + drain_frames(0) + 200);
    wait_slot(MAIN, 0, UNTIL_IDLE, 2000, ok);

    // second life
    setup(0);
    play_now(0, 1, KEEP_RUNNING);
    finish_lives();
  endtask

  task automatic run_dac_reset();
    logic [31:0] value;
    longint frozen;
    bit ok;
    if (periods_of(0) != 2)
      fatal("resets: slot 0 must play two periods");
    setup(0);
    go[0] = 1;
    wait_slot(MAIN, 0, UNTIL_BANK_OPEN, 5000, ok);
    send_symbol(0, int'(plan(0, 0)), 0);
    wait_slot(MAIN, 0, UNTIL_PLAYING, 80000, ok);
    call(slot_caller(0), OP_RECORD_START, 0, periods_of(0), planned_ending(0));

    // symbol 1 waits until the converter comes back
    wait_frame(MAIN, boundary(0, 0) + 3000);
    start_traffic();
    dac_reset_start(40, frozen);
    stop_traffic();
    read_slot_status(MAIN, 0, value);
    if (!value[17] || value[15:0] != 0)
      fail($sformatf("slot 0: SLOT_STATUS 0x%08h in dac reset", value));
    ahb.set_entry(0, STATUS, 0, '0, OKAY);
    release_reset(2, 1, 0, 0, int'(plan(0, 1)) * beats_of(0), beats_of(0), 1);
    if (ahb.seq_waits[0] != 0 || !ahb.seq_rdata[0][DAC_RESET_BIT])
      fail($sformatf("STATUS 0x%08h with %0d wait states in the first cycle after dac_rst_n",
                     ahb.seq_rdata[0], ahb.seq_waits[0]));
    source.finish(0);
    dac_reset_end();
    read_reg(MAIN, STATUS, value);
    if (value[UNDERFLOW_BIT])
      fail("UNDERFLOW set after dac reset");

    // The converter clock runs at a tenth of its rate for 4 us. Frames then
    // wait for room far longer than they take to reach the FIFO, so any error
    // in the free space overwrites a sample that has not been sent.
    wait_period(0, 1, ok);
    dac_period = 10.0 * DAC_PERIOD;
    #4000;
    dac_period = DAC_PERIOD;
    read_reg(MAIN, STATUS, value);
    if (value[UNDERFLOW_BIT])
      fail("UNDERFLOW set with the slow converter clock");

    // The FIFO runs dry while core_clk stops. UNDERFLOW stays until dac_rst_n.
    wait_frame(MAIN, boundary(0, 1) + 4000);
    epoch_cap[planned_epochs - 1] = lanes.count;
    @(posedge core_clk);
    #0.2 core_clk_stopped = 1;
    #300;
    wait_status(MAIN, 1 << UNDERFLOW_BIT, 1 << UNDERFLOW_BIT, 500, "UNDERFLOW");
    write_reg(MAIN, STATUS, 1 << UNDERFLOW_BIT);
    read_reg(MAIN, STATUS, value);
    if (!value[UNDERFLOW_BIT])
      fail("UNDERFLOW cleared by a write");

    // A converter reset of four cycles while core_clk is still stopped. The
    // converter side then waits for the core side, and the frames that were
    // in flight reach the FIFO after the handshake and must be dropped.
    // FRAME_COUNT can't be read with core_clk stopped, so the samples after
    // this reset are not compared. Those after the next one are.
    lanes.allow_stop = 1;
    @(posedge dac_clk);
    #0.7 dac_rst_n = 1'b0;
    repeat (4) @(posedge dac_clk);
    #0.7 dac_rst_n = 1'b1;
    wait_status(MAIN, 1 << UNDERFLOW_BIT | 1 << DAC_RESET_BIT, 0, 500,
                "UNDERFLOW after a converter reset with core_clk stopped");
    plan_epoch(0);
    epoch_cap[planned_epochs - 1] = 0;
    core_clk_stopped = 0;
    wait (lanes.epochs == planned_epochs);
    lanes.allow_stop = 0;

    dac_reset_start(8, frozen);
    @(posedge dac_clk);
    #0.7 dac_rst_n = 1'b1;
    dac_reset_end();
    read_reg(MAIN, STATUS, value);
    if (value[UNDERFLOW_BIT])
      fail("UNDERFLOW still set after dac reset");
    if (value[UNDERRUN_LSB])
      fail("slot 0: UNDERRUN set, the converter resets cost it a symbol");
    if (cfg(0, 7) != 0)
      call(slot_caller(0), OP_END_SLOT, 0, DISABLE);
    finish_lives();
  endtask

  // wait states with the RAM idle
  task automatic idle_twiddle_waits(output int idle_read, output int idle_write);
    idle_read = 0;
    idle_write = 0;
    for (int i = 0; i < 32; i++) begin
      int k;
      k = (i * 53) % 512;
      access(MAIN, TWIDDLE + 12'(k * 4), 0, 3'd2, '0, OKAY);
      if (op_waits[MAIN] > idle_read)
        idle_read = op_waits[MAIN];
      access(MAIN, TWIDDLE + 12'(k * 4), 1, 3'd2, twiddle[k], OKAY);
      if (op_waits[MAIN] > idle_write)
        idle_write = op_waits[MAIN];
    end
  endtask

  // Twiddles read and rewritten while slots transform. Each access may wait
  // eight core cycles more than when the RAM is idle, which is two hclk
  // cycles, plus one for the answer to meet the next hclk edge.
  task automatic twiddle_traffic(realtime duration, int idle_read, int idle_write);
    int worst_read;
    int worst_write;
    int accesses;
    realtime limit;
    worst_read = 0;
    worst_write = 0;
    accesses = 0;
    limit = $realtime + duration;
    for (int i = 0; $realtime < limit; i++) begin
      int k;
      bit is_write;
      int allowed;
      k = (i * 37) % 512;
      is_write = i % 2 == 1;
      access(MAIN, TWIDDLE + 12'(k * 4), is_write, 3'd2, twiddle[k], OKAY);
      accesses++;
      if (!is_write && op_data[MAIN] !== twiddle[k])
        fail($sformatf("TWIDDLE[%0d] reads 0x%08h during transforms", k, op_data[MAIN]));
      if (is_write && op_waits[MAIN] > worst_write)
        worst_write = op_waits[MAIN];
      if (!is_write && op_waits[MAIN] > worst_read)
        worst_read = op_waits[MAIN];
      allowed = (is_write ? idle_write : idle_read) + 3;
      if (op_waits[MAIN] > allowed)
        fail($sformatf("TWIDDLE[%0d] %s took %0d wait states, %0d allowed", k,
                       is_write ? "write" : "read", op_waits[MAIN], allowed));
    end
    note($sformatf("twiddle accesses: %0d, wait states read %0d (idle %0d), write %0d (idle %0d)",
                   accesses, worst_read, idle_read, worst_write, idle_write));
  endtask

  // three NR slots start their transforms together under AHB traffic
  task automatic run_twiddle_rate();
    logic [31:0] value;
    bit ok;
    int idle_read;
    int idle_write;

    idle_twiddle_waits(idle_read, idle_write);

    for (int set = 0; set < 3; set++)
      setup(set);
    play_all('b0111, 0);
    go = '{1, 1, 1, 0};
    wait (loaded[0] && loaded[1] && loaded[2]);
    twiddle_traffic(24000, idle_read, idle_write);

    // Slot 0's next symbol is still transforming at the boundary of period 1.
    // It is discarded and its bank opens again. Frames after the plan are not checked.
    while (op_busy[1])
      @(op_finished);
    wait_slot(MAIN, 0, UNTIL_BANK_OPEN, 5000, ok);
    wait_frame(MAIN, boundary(0, 1) - 2500);
    send_symbol(0, int'(plan(0, 0)), 0);
    read_slot_status(MAIN, 0, value);
    if (!bank_in(value, BANK_XFORM))
      fail($sformatf("slot 0: SLOT_STATUS 0x%08h after a late symbol", value));
    wait_period(0, 1, ok);
    read_reg(MAIN, STATUS, value);
    if (!value[UNDERRUN_LSB])
      fail("slot 0: UNDERRUN not set after a symbol missed its boundary");
    read_slot_status(MAIN, 0, value);
    if (bank_in(value, BANK_XFORM) || !bank_in(value, BANK_OPEN))
      fail($sformatf("slot 0: SLOT_STATUS 0x%08h after the boundary, an open bank expected",
                     value));

    // A write that took a slot's RAM cycle would land on the slot's word. Every
    // word is read back through its even entry.
    for (int k = 0; k < 512; k += 2) begin
      read_core(MAIN, TWIDDLE + 12'(k * 4), value);
      if (value !== twiddle[k])
        fail($sformatf("TWIDDLE[%0d] reads 0x%08h after the transforms", k, value));
    end
    finish_lives();
  endtask

  // RAM-side count of twiddle reads. Only make bench-four-slots compiles the
  // counter, which is bound into the macro model, so sign-off's bench never
  // reaches inside the design.
  task automatic twiddle_watch_start();
`ifdef FELG_TWIDDLE_WATCH
    for (int phase = 0; phase < 4; phase++) begin
      felg_tb_twiddle_watch_pkg::most[phase] = 0;
      felg_tb_twiddle_watch_pkg::reads[phase] = 0;
    end
    felg_tb_twiddle_watch_pkg::cycles = 0;
    felg_tb_twiddle_watch_pkg::armed = 1;
`endif
  endtask

  // Each slot owns the RAM cycles of one phase of the schedule, so no phase
  // may see more than eight reads in any 64 cycles.
  task automatic twiddle_watch_end();
`ifdef FELG_TWIDDLE_WATCH
    string most;
    string reads;
    felg_tb_twiddle_watch_pkg::armed = 0;
    most = "";
    reads = "";
    for (int phase = 0; phase < 4; phase++) begin
      most = {most, $sformatf(" %0d", felg_tb_twiddle_watch_pkg::most[phase])};
      reads = {reads, $sformatf(" %0d", felg_tb_twiddle_watch_pkg::reads[phase])};
      if (felg_tb_twiddle_watch_pkg::reads[phase] == 0)
        fail($sformatf("twiddle RAM phase %0d: no read while four slots transform", phase));
      if (felg_tb_twiddle_watch_pkg::most[phase] > 8)
        fail($sformatf("twiddle RAM phase %0d: %0d reads in 64 cycles, 8 allowed", phase,
                       felg_tb_twiddle_watch_pkg::most[phase]));
    end
    note($sformatf("twiddle reads by RAM phase in %0d cycles:%s, most in 64 cycles:%s",
                   felg_tb_twiddle_watch_pkg::cycles, reads, most));
`endif
  endtask

  // Four NR slots start their transforms together twice. The first time no
  // AHB access goes to the twiddle table, so every RAM read is a slot's. The
  // second time the table is read and rewritten over AHB from before the four
  // symbols have loaded until after their transforms end. With four slots every
  // RAM cycle has an owner, so AHB finds a free one only because each slot
  // reads at most 0.125 a cycle.
  task automatic run_four_slots();
    logic [31:0] value;
    int idle_read;
    int idle_write;
    realtime traffic_began;
    realtime latest_load;
    bit ok;
    if (NUM_SLOTS != 4)
      fatal("four_slots: the bench is not built with four slots");

    // slot 3 is built, so its beats are its own drops
    source.send(SPARE, 3, -1, 5, 1, 0);
    source.finish(SPARE);
    #100;
    read_slot_status(MAIN, 3, value);
    if (drops_of(value) != 5)
      fail($sformatf("slot 3: DROPS %0d after 5 beats while disabled", drops_of(value)));
    wait_status(MAIN, 32'h1f, 32'h08, 500, "DROP[3] after beats to a disabled slot 3");
    write_reg(MAIN, STATUS, 32'h8);
    wait_status(MAIN, 32'h1f, 0, 500, "DROP[3] cleared");

    // every slot's count saturates at 255
    for (int slot = 0; slot < 4; slot++) begin
      source.send(SPARE, slot, -1, 300, 1, 0);
      source.finish(SPARE);
    end
    #100;
    for (int slot = 0; slot < 4; slot++) begin
      read_slot_status(MAIN, slot, value);
      if (drops_of(value) != 255)
        fail($sformatf("slot %0d: DROPS %0d after 300 beats while disabled", slot,
                       drops_of(value)));
    end
    wait_status(MAIN, 32'h1f, 32'h0f, 500, "DROP[3:0] after beats to disabled slots");
    write_reg(MAIN, STATUS, 32'hf);
    wait_status(MAIN, 32'h1f, 0, 500, "DROP[3:0] cleared");
    for (int slot = 0; slot < 4; slot++) begin
      read_slot_status(MAIN, slot, value);
      if (drops_of(value) != 0)
        fail($sformatf("slot %0d: DROPS %0d after clearing", slot, drops_of(value)));
    end

    idle_twiddle_waits(idle_read, idle_write);

    for (int set = 0; set < 4; set++)
      setup(set);
    play_all('b1111, 0);
    twiddle_watch_start();
    go = '{1, 1, 1, 1};
    wait (started[0] && started[1] && started[2] && started[3]);
    twiddle_watch_end();

    // Second transforms under AHB traffic. A transform starts when its symbol
    // has loaded, and the engine takes 20,817 cycles for 1,024 points.
    for (int slot = 0; slot < 4; slot++)
      if (symbols_sent[slot] != 1)
        fail($sformatf("slot %0d: second symbol sent before the AHB traffic began", slot));
    traffic_began = $realtime;
    twiddle_traffic(30000, idle_read, idle_write);
    latest_load = 0;
    for (int slot = 0; slot < 4; slot++) begin
      if (symbols_sent[slot] != 2 || $realtime < last_load_end[slot] + 20817.0 * core_period)
        fail($sformatf("slot %0d: second transform not over when the AHB traffic ended", slot));
      if (last_load_end[slot] > latest_load)
        latest_load = last_load_end[slot];
    end
    note($sformatf("AHB traffic from %0.1f to %0.1f us, the last symbol loaded at %0.1f us",
                   traffic_began / 1000.0, $realtime / 1000.0, latest_load / 1000.0));

    // Each slot's next symbol is still transforming at the boundary of period 2.
    // It is discarded and its bank opens again. Frames after the plan are not checked.
    while (op_busy[1] || op_busy[2] || op_busy[3] || op_busy[4])
      @(op_finished);
    for (int slot = 0; slot < 4; slot++)
      wait_slot(MAIN, slot, UNTIL_BANK_OPEN, 5000, ok);
    wait_frame(MAIN, boundary(0, 2) - 2500);
    for (int slot = 0; slot < 4; slot++)
      send_symbol(slot, int'(plan(slot, 0)), 0);
    for (int slot = 0; slot < 4; slot++) begin
      read_slot_status(MAIN, slot, value);
      if (!bank_in(value, BANK_XFORM))
        fail($sformatf("slot %0d: SLOT_STATUS 0x%08h after a late symbol", slot, value));
    end
    for (int slot = 0; slot < 4; slot++)
      wait_period(slot, 2, ok);
    read_reg(MAIN, STATUS, value);
    if (value[UNDERRUN_LSB +: 4] != 4'hf)
      fail($sformatf("STATUS 0x%08h after four symbols missed their boundary", value));
    for (int slot = 0; slot < 4; slot++) begin
      read_slot_status(MAIN, slot, value);
      if (bank_in(value, BANK_XFORM) || !bank_in(value, BANK_OPEN))
        fail($sformatf("slot %0d: SLOT_STATUS 0x%08h after the boundary, an open bank expected",
                       slot, value));
    end

    // A write that took a slot's RAM cycle would land on the slot's word. Every
    // word is read back through its even entry.
    for (int k = 0; k < 512; k += 2) begin
      read_core(MAIN, TWIDDLE + 12'(k * 4), value);
      if (value !== twiddle[k])
        fail($sformatf("TWIDDLE[%0d] reads 0x%08h after the transforms", k, value));
    end
    finish_lives();
  endtask

  // output check
  task automatic check_output();
    int total;
    if (lanes.epochs != planned_epochs)
      fail($sformatf("the serializer started %0d times, %0d expected", lanes.epochs,
                     planned_epochs));
    if (lanes.count > LANE_DEPTH)
      fail("more samples than the bench stores");
    total = lanes.epochs < planned_epochs ? lanes.epochs : planned_epochs;
    for (int e = 0; e < total && e < 16; e++) begin
      int first;
      int last;
      first = lanes.epoch_first[e];
      last = e + 1 < lanes.epochs ? lanes.epoch_first[e + 1] - 4 : lanes.count;
      if (epoch_cap[e] >= 0 && last > epoch_cap[e])
        last = epoch_cap[e];
      if (last > LANE_DEPTH)
        last = LANE_DEPTH;
      for (int g = first; g < last; g++)
        check.compare(epoch_era[e], epoch_base[e] + longint'(g - first), lanes.rx0[g],
                      lanes.rx1[g]);
    end

    for (int antenna = 0; antenna < 2; antenna++) begin
      $display("antenna %0d: %0d frames checked, %0d of them not zero, %0d mismatches", antenna,
               check.checked[antenna], check.nonzero[antenna], check.mismatches[antenna]);
      if (check.mismatches[antenna] != 0)
        errors++;
    end
    for (int id = 0; id < check.life_count; id++) begin
      longint wanted;
      wanted = check.life_limit[id] * longint'(int'(check.life_route[id][0]) +
                                               int'(check.life_route[id][1]));
      $display("slot %0d life from frame %0d (reset era %0d): %0d of %0d frames checked",
               check.life_slot[id], check.life_start[id], check.life_era[id],
               check.life_checked[id], wanted);
      if (check.life_checked[id] * 2 < wanted)
        fail($sformatf("slot %0d: less than half of its life was checked", check.life_slot[id]));
    end
    if (check.life_count == 0)
      fail("no slot ever started");
  endtask

  task automatic summary();
    int total;
    total = errors + ahb.errors + lanes.errors;
    $display("AHB: %0d transfers, %0d ERROR responses, %0d faults; lanes: %0d samples, %0d faults",
             ahb.transfers, ahb.error_responses, ahb.errors, lanes.count, lanes.errors);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d faults)", total);
    $finish;
  endtask

  task automatic final_checks();
    logic [31:0] value;
    read_reg(MAIN, STATUS, value);
    if (value[UNDERFLOW_BIT])
      fail("UNDERFLOW set");
    if (value[BAD_SLOT_BIT])
      fail("BAD_SLOT set");
    for (int c = 0; c < 5; c++)
      if (source.active[c])
        fail($sformatf("source channel %0d still has beats to send", c));
    check_output();
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 12);
    check.slots = NUM_SLOTS;
    for (int slot = 0; slot < 4; slot++) begin
      go[slot] = 0;
      loaded[slot] = 0;
      symbols_sent[slot] = 0;
      started[slot] = 0;
      early_beats[slot] = 0;
      slot_gain[slot] = GAIN_RESET;
      slot_route[slot] = 0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    // At exactly four core cycles an hclk access always reaches the twiddle
    // RAM in the same phase of its schedule. At 4.05 ns it drifts through all
    // four, and the edges still never meet a core_clk edge.
    if (test_name == "twiddle_rate" || test_name == "four_slots")
      hclk_period = 4.05;
    if (test_name == "disable")
      watchdog_us = 6000;
    $display("felg_tb: test %s, core_clk %0.3f ns, hclk %0.3f ns", test_name, core_period,
             hclk_period);

    case (test_name)
      "workload": begin
        start_run("workload", 'b0111);
        // The fourth slot plays a stream of another scenario, NR at +60 MHz on antenna 1.
        if (NUM_SLOTS == 4) begin
          load_set(3, "tests/cases/staggered/slot2");
          if (!set_used[3])
            fatal("tests/cases/staggered/slot2 is missing");
        end
      end
      "lte_single": start_run("lte_single", 'b0001);
      "nr_single": start_run("nr_single", 'b0010);
      "extended": begin
        start_run("extended", 'b0100);
        // With four slots every slot plays the stream, slots 1 and 3 on antenna 1,
        // so that each slot runs a stage without scaling.
        if (NUM_SLOTS == 4) begin
          for (int set = 0; set < 4; set++) begin
            load_set(set, "tests/cases/extended/slot2");
            if (!set_used[set])
              fatal("tests/cases/extended/slot2 is missing");
            if (set % 2 == 1)
              cfg_words[set * 32 + 3] = cfg(set, 3) & ~32'h30 | 32'h20;
          end
        end
        load_set(4, "tests/cases/product_clip/slot2");
        if (!set_used[4])
          fatal("tests/cases/product_clip/slot2 is missing");
      end
      "staggered": start_run("staggered", 'b0111);
      "mode_change": start_run("mode_change", 'b10001);
      "disable": begin
        start_run("disable", 'b0100);
        second_slot = 2;
        load_set(4, "tests/cases/long_life/slot2");
        if (!set_used[4])
          fatal("tests/cases/long_life/slot2 is missing");
      end
      "ahb_b2b": start_run("ahb_b2b", 'b0011);
      "twiddle_rate": start_run("twiddle_rate", 'b0111);
      "four_slots": start_run("four_slots", 'b1111);
      "core_reset", "hclk_reset", "dac_reset": start_run("resets", 'b0001);
      default: fatal({"unknown test ", test_name});
    endcase

    case (test_name)
      "workload": run_workload();
      "lte_single": run_plain('b0001, 2, DISABLE);
      "nr_single": run_nr_single();
      "extended": run_extended();
      "staggered": run_staggered();
      "mode_change": run_mode_change();
      "disable": run_disable();
      "ahb_b2b": run_ahb_b2b();
      "core_reset": run_core_reset();
      "hclk_reset": run_hclk_reset();
      "dac_reset": run_dac_reset();
      "twiddle_rate": run_twiddle_rate();
      "four_slots": run_four_slots();
      default: fatal({"unknown test ", test_name});
    endcase

    final_checks();
    summary();
  end

  initial begin
    wait (aborted);
    summary();
  end

endmodule
