--- a/tb/felg_tb.sv
+++ b/tb/felg_tb.sv
@@ -30,6 +30,12 @@
   localparam int UNDERFLOW_BIT = 16;
   localparam int CORE_RESET_BIT = 17;
   localparam int DAC_RESET_BIT = 18;
+  localparam logic [31:0] UNDERFLOW_CLEAR = 32'h1 << UNDERFLOW_BIT;
+
+  // A STATUS read whose data phase starts three hclk cycles after the OKAY
+  // of an UNDERFLOW clear reads the flag low, and one that starts two cycles
+  // after it still reads the flag set, in simulation.
+  localparam int CLEAR_READ_CYCLES = 3;
 
   // bank states in SLOT_STATUS
   localparam logic [1:0] BANK_OPEN = 2'd1;
@@ -51,6 +57,10 @@
 `endif
   localparam int UNBUILT = 3;
 
+  // ID: 0x4647, the layout revision (1 from ECO 1) and the slots built
+  localparam logic [7:0] LAYOUT_REVISION = 8'd1;
+  localparam logic [31:0] ID_VALUE = {16'h4647, LAYOUT_REVISION, 8'(NUM_SLOTS)};
+
   // Beats for slot 3 set BAD_SLOT when it is not built, and DROP[3] when it is.
   localparam int SLOT3_FLAG = NUM_SLOTS == 4 ? 3 : BAD_SLOT_BIT;
   localparam string SLOT3_FLAG_NAME = NUM_SLOTS == 4 ? "DROP[3]" : "BAD_SLOT";
@@ -100,6 +110,40 @@
     forever #(dac_period / 2.0) dac_clk = ~dac_clk;
   end
 
+  // dac_clk rising edges, numbered from the first, and the last hclk rising edge
+  localparam int RISES = 1024;
+  realtime rise_times [RISES];
+  longint rises = 0;
+  realtime hclk_rise = 0;
+
+  always @(posedge dac_clk) begin
+    rise_times[rises % RISES] = $realtime;
+    rises++;
+  end
+
+  always @(posedge hclk)
+    hclk_rise = $realtime;
+
+  // Number of the first dac_clk rising edge after time t. An edge still to
+  // come is predicted at the present period.
+  function automatic longint rise_after(realtime t);
+    longint n;
+    realtime latest;
+    latest = rise_times[(rises - 1) % RISES];
+    if (t >= latest)
+      return rises + longint'($floor((t - latest) / dac_period));
+    n = rises - 1;
+    while (n > 0 && n > rises - RISES && rise_times[(n - 1) % RISES] > t)
+      n--;
+    return n;
+  endfunction
+
+  function automatic realtime rise_time(longint n);
+    if (n < rises)
+      return rise_times[n % RISES];
+    return rise_times[(rises - 1) % RISES] + real'(n - rises + 1) * dac_period;
+  endfunction
+
   // design
   logic core_rst_n = 1'b0;
   logic hresetn = 1'b0;
@@ -243,6 +287,13 @@
   longint epoch_base [16];
   int epoch_cap [16];
 
+  // Runs of zero samples sent while the FIFO was empty. The samples after a
+  // run are the frames that would have come without it.
+  localparam int GAPS = 32;
+  int gaps = 0;
+  int gap_first [GAPS];
+  int gap_length [GAPS];
+
   // messages
   task automatic fail(string message);
     errors++;
@@ -952,8 +1003,10 @@
     epoch_cap[0] = -1;
 
     read_reg(MAIN, ID, value);
-    if (value != 32'h4647_0000 + NUM_SLOTS)
+    if (value[31:16] != 16'h4647 || value[7:0] != 8'(NUM_SLOTS))
       fatal($sformatf("ID reads 0x%08h, the bench expects %0d slots", value, NUM_SLOTS));
+    if (value[15:8] != LAYOUT_REVISION)
+      fail($sformatf("ID reads 0x%08h, layout revision %0d expected", value, LAYOUT_REVISION));
   endtask
 
   task automatic check_defaults();
@@ -1130,10 +1183,14 @@
   // After dac_rst_n the first sample at the lanes must be the frame that
   // FRAME_COUNT names while the frames are stopped.
   task automatic dac_reset_start(int cycles, output longint frozen);
-    longint again;
     lanes.allow_stop = 1;
     @(posedge dac_clk);
     #0.7 dac_rst_n = 1'b0;
+    dac_reset_frozen(cycles, frozen);
+  endtask
+
+  task automatic dac_reset_frozen(int cycles, output longint frozen);
+    longint again;
     wait_status(MAIN, 1 << DAC_RESET_BIT, 1 << DAC_RESET_BIT, 500, "DAC_RESET");
     repeat (cycles) @(posedge dac_clk);
     read_frame(MAIN, frozen);
@@ -1144,6 +1201,37 @@
     plan_epoch(frozen);
   endtask
 
+  // STATUS read back to back as dac_rst_n falls with UNDERFLOW set. The
+  // reset reaches the hclk view through two to three dac_clk and then two to
+  // three hclk cycles, and the flag one dac_clk cycle later.
+  task automatic dac_reset_reads();
+    realtime fall;
+    lanes.allow_stop = 1;
+    ahb.acquire();
+    for (int i = 0; i < 10; i++)
+      ahb.set_entry(i, STATUS, 0, '0, OKAY);
+    fork
+      ahb.run(10, 1);
+      begin
+        repeat (2) @(posedge hclk);
+        @(posedge dac_clk);
+        #0.7 dac_rst_n = 1'b0;
+        fall = $realtime;
+      end
+    join
+    ahb.release_bus();
+    for (int i = 0; i < 10; i++) begin
+      logic [31:0] value;
+      realtime after;
+      after = ahb.seq_end[i] - hclk_period - fall;
+      value = ahb.seq_rdata[i];
+      if (after < 0 && (value[UNDERFLOW_BIT] !== 1'b1 || value[DAC_RESET_BIT] !== 1'b0) ||
+          after >= 3.0 * (dac_period + hclk_period) && value[DAC_RESET_BIT] !== 1'b1 ||
+          after >= 4.0 * dac_period + 3.0 * hclk_period && value[UNDERFLOW_BIT] !== 1'b0)
+        fail($sformatf("STATUS 0x%08h %0.1f ns after dac_rst_n fell", value, after));
+    end
+  endtask
+
   task automatic dac_reset_end();
     wait_status(MAIN, 1 << DAC_RESET_BIT, 0, 500, "DAC_RESET cleared");
     wait (lanes.epochs == planned_epochs);
@@ -1174,7 +1262,7 @@
     read_frame(MAIN, last_frame);
     last_cycle = core_cycles;
     read_reg(MAIN, STATUS, value);
-    if (!value[UNDERFLOW_BIT])
+    if (value[UNDERFLOW_BIT] !== 1'b1)
       fail("throughput: the FIFO never ran dry with the fast converter clock");
     dac_period = DAC_PERIOD;
     #20;
@@ -1184,7 +1272,7 @@
     #0.7 dac_rst_n = 1'b1;
     dac_reset_end();
     read_reg(MAIN, STATUS, value);
-    if (value[UNDERFLOW_BIT])
+    if (value[UNDERFLOW_BIT] !== 1'b0)
       fail("UNDERFLOW still set after dac reset");
 
     per_sample = real'(last_cycle - first_cycle) / real'(last_frame - first_frame);
@@ -1195,6 +1283,375 @@
       fail($sformatf("%0.3f core cycles per sample, more than 4.0", per_sample));
   endtask
 
+  // UNDERFLOW
+  // With core_clk stopped the FIFO runs dry, and from then on every sample
+  // that falls due is an underflow, sent as a zero sample, every other
+  // dac_clk cycle until core_clk runs again. The lanes note the zero samples
+  // sent meanwhile.
+  int zeros_before;
+
+  task automatic starve_start();
+    zeros_before = lanes.zeros;
+    lanes.watch_zeros = 1;
+    @(posedge core_clk);
+    #0.2 core_clk_stopped = 1;
+    for (int i = 0; i < 100 && lanes.zeros == zeros_before; i++)
+      #5;
+    if (lanes.zeros == zeros_before)
+      fail("no zero sample at the lanes with core_clk stopped");
+  endtask
+
+  // Waits until core_clk has run again for a while and the FIFO has entries.
+  // With keep_gap each run of zero samples of the stop is taken out of the
+  // comparison, else the epoch is compared only up to the first. A FIFO that
+  // was full at the stop can run dry twice, because the sequencer then had no
+  // frame in flight. The first and last underflow are the dac_clk edges
+  // before the bit time 0 of the first and last zero sample.
+  task automatic starve_end(input bit keep_gap, output longint first_event,
+                            output longint last_event);
+    int count;
+    int sample;
+    #150;
+    lanes.watch_zeros = 0;
+    count = lanes.zeros - zeros_before;
+    first_event = -1;
+    last_event = -1;
+    if (count == 0)
+      return;
+    if (count > lanes.ZEROS) begin
+      fail($sformatf("%0d zero samples in one stop of core_clk", count));
+      return;
+    end
+    first_event = rise_after(lanes.zero_edge[zeros_before % lanes.ZEROS] - 0.0005) - 1;
+    last_event = rise_after(lanes.zero_edge[(lanes.zeros - 1) % lanes.ZEROS] - 0.0005) - 1;
+    sample = lanes.zero_sample[zeros_before % lanes.ZEROS];
+    if (!keep_gap) begin
+      if (epoch_cap[planned_epochs - 1] < 0 || epoch_cap[planned_epochs - 1] > sample)
+        epoch_cap[planned_epochs - 1] = sample;
+      return;
+    end
+    for (int i = 0; i < count; i++) begin
+      sample = lanes.zero_sample[(zeros_before + i) % lanes.ZEROS];
+      if (gaps > 0 && gap_first[gaps - 1] + gap_length[gaps - 1] == sample) begin
+        gap_length[gaps - 1]++;
+      end else begin
+        if (gaps == GAPS)
+          fatal("more runs of zero samples than the bench keeps");
+        gap_first[gaps] = sample;
+        gap_length[gaps] = 1;
+        gaps++;
+      end
+    end
+  endtask
+
+  task automatic underflow_stop(bit keep_gap);
+    longint first_event;
+    longint last_event;
+    starve_start();
+    #40;
+    core_clk_stopped = 0;
+    starve_end(keep_gap, first_event, last_event);
+    wait_status(MAIN, UNDERFLOW_CLEAR, UNDERFLOW_CLEAR, 500, "UNDERFLOW after core_clk stopped");
+  endtask
+
+  // An UNDERFLOW clear, or two in consecutive data phases, then STATUS reads
+  // whose data phases start two and three hclk cycles after the first one's
+  // OKAY: five entries from the given one. The checks count an unknown
+  // flag as wrong either way.
+  task automatic clear_entries(int first, int writes);
+    for (int i = 0; i < 3; i++)
+      if (i < writes)
+        ahb.set_entry(first + i, STATUS, 1, UNDERFLOW_CLEAR, OKAY);
+      else
+        ahb.set_entry(first + i, ID, 0, '0, OKAY);
+    ahb.set_entry(first + 3, STATUS, 0, '0, OKAY);
+    ahb.set_entry(first + 4, STATUS, 0, '0, OKAY);
+  endtask
+
+  function automatic int cycles_after_clear(int first, int index);
+    realtime data_start;
+    data_start = ahb.seq_end[index] - hclk_period * real'(1 + ahb.seq_waits[index]);
+    return int'((data_start - ahb.seq_end[first]) / hclk_period);
+  endfunction
+
+  task automatic clear_checks(string what, int first, bit was_set);
+    if (was_set && cycles_after_clear(first, first + 3) == CLEAR_READ_CYCLES - 1 &&
+        ahb.seq_rdata[first + 3][UNDERFLOW_BIT] !== 1'b1)
+      fail($sformatf("%s: STATUS 0x%08h %0d hclk cycles after the clear", what,
+                     ahb.seq_rdata[first + 3], CLEAR_READ_CYCLES - 1));
+    if (cycles_after_clear(first, first + 4) < CLEAR_READ_CYCLES ||
+        ahb.seq_rdata[first + 4][UNDERFLOW_BIT] !== 1'b0)
+      fail($sformatf("%s: STATUS 0x%08h %0d hclk cycles after the clear", what,
+                     ahb.seq_rdata[first + 4], cycles_after_clear(first, first + 4)));
+  endtask
+
+  task automatic clear_underflow(string what);
+    ahb.acquire();
+    clear_entries(0, 1);
+    ahb.run(5, 1);
+    ahb.release_bus();
+    clear_checks(what, 0, 1);
+  endtask
+
+  // A clear meets the last underflow of a stop. In zero-delay simulation it
+  // acts at the third dac_clk rising edge after the write's OKAY. The bench
+  // picks the hclk edge that starts the write and the time at which core_clk
+  // runs again, from the lag between restart and last underflow in the stop
+  // before, so that the clear falls the given number of dac_clk edges after
+  // the last underflow. The lanes then show where it fell: up to and in the
+  // cycle of that underflow the flag must stay set, after it the flag must
+  // read clear. The lag starts from a guess and each stop measures it again.
+  realtime restart_lag = 4.0;
+  int clears_before = 0;
+  int clears_same = 0;
+  int clears_after = 0;
+  string sweep_offsets = "";
+
+  task automatic clear_near_underflow(int offset);
+    logic [31:0] value;
+    longint first_event;
+    longint last_event;
+    longint clear_edge;
+    longint target;
+    realtime start;
+    realtime restart;
+    int found;
+    bit planned;
+
+    starve_start();
+    first_event = rise_after(lanes.zero_edge[zeros_before % lanes.ZEROS] - 0.0005) - 1;
+
+    // The target underflow must fall on an edge where samples are due.
+    @(posedge hclk);
+    planned = 0;
+    for (int k = 2; k < 80 && !planned; k++) begin
+      start = hclk_rise + real'(k) * hclk_period;
+      clear_edge = rise_after(start + 2.0 * hclk_period) + 2;
+      target = clear_edge - offset;
+      restart = rise_time(target) - restart_lag;
+      planned = target > first_event && (target - first_event) % 2 == 0 &&
+                restart > $realtime + 1.0;
+    end
+    if (!planned)
+      fatal("no hclk edge found for a clear near the last underflow");
+
+    ahb.acquire();
+    clear_entries(0, 1);
+    fork
+      begin
+        #(start - 2.0 - $realtime);
+        ahb.run(5, 1);
+      end
+      begin
+        #(restart - 0.25 - $realtime);
+        core_clk_stopped = 0;
+        @(posedge core_clk);
+        restart = $realtime;
+      end
+    join
+    ahb.release_bus();
+    starve_end(1, first_event, last_event);
+
+    clear_edge = rise_after(ahb.seq_end[0]) + 2;
+    found = int'(clear_edge - last_event);
+    restart_lag = rise_time(last_event) - restart;
+    sweep_offsets = {sweep_offsets, $sformatf(" %0d", found)};
+    if (found > 0) begin
+      clears_after++;
+      clear_checks("clear after the last underflow", 0, 1);
+      read_reg(MAIN, STATUS, value);
+      if (value[UNDERFLOW_BIT] !== 1'b0)
+        fail($sformatf("UNDERFLOW clear %0d dac_clk edges after the last underflow left it set",
+                       found));
+    end else begin
+      if (found == 0)
+        clears_same++;
+      else
+        clears_before++;
+      read_reg(MAIN, STATUS, value);
+      if (value[UNDERFLOW_BIT] !== 1'b1)
+        fail($sformatf("UNDERFLOW clear %0d dac_clk edges before the last underflow left it %s",
+                       -found, "clear"));
+      else
+        clear_underflow("clear after a stop of core_clk");
+    end
+  endtask
+
+  // Two clears back to back while core_clk is stopped. The first completes at
+  // once and the next underflow undoes it. The second is held until the core
+  // answers, once core_clk runs again, and it must clear the flag.
+  task automatic held_clears();
+    logic [31:0] value;
+    longint first_event;
+    longint last_event;
+    longint first_clear;
+    longint second_clear;
+
+    starve_start();
+    ahb.acquire();
+    ahb.set_entry(0, STATUS, 1, UNDERFLOW_CLEAR, OKAY);
+    ahb.set_entry(1, STATUS, 1, UNDERFLOW_CLEAR, OKAY);
+    fork
+      ahb.run(2, 1);
+      begin
+        #100;
+        core_clk_stopped = 0;
+      end
+    join
+    ahb.release_bus();
+    starve_end(1, first_event, last_event);
+
+    first_clear = rise_after(ahb.seq_end[0]) + 2;
+    second_clear = rise_after(ahb.seq_end[1]) + 2;
+    note($sformatf("clears back to back at dac_clk edges %0d and %0d (%0d wait states)",
+                   first_clear, second_clear, ahb.seq_waits[1]));
+    note($sformatf("underflows of the stop from edge %0d to %0d", first_event, last_event));
+    if (ahb.seq_waits[1] == 0 || first_clear >= last_event || second_clear <= last_event)
+      fail("clears back to back: not placed on both sides of the last underflow");
+    read_reg(MAIN, STATUS, value);
+    if (value[UNDERFLOW_BIT] !== 1'b0)
+      fail("UNDERFLOW set after two clears, the second after the last underflow");
+  endtask
+
+  // A first stop empties the FIFO, which is full after the slow converter
+  // clock, and its underflows are cleared in mid-traffic. Then clears around
+  // the last underflow of a stop, from two edges before it to two after.
+  // Offsets that the plan missed are tried again.
+  task automatic underflow_sweep();
+    int offsets [8];
+    underflow_stop(1);
+    clear_underflow("clear after an underflow in mid-traffic");
+    offsets = '{1, 0, -1, 2, -2, 1, 0, -1};
+    for (int i = 0; i < 8; i++)
+      clear_near_underflow(offsets[i]);
+    for (int i = 0; i < 4 && (clears_before == 0 || clears_same == 0 || clears_after == 0); i++)
+      clear_near_underflow(clears_same == 0 ? 0 : clears_after == 0 ? 1 : -1);
+    note($sformatf("UNDERFLOW clears at%s dac_clk edges after the last underflow",
+                   sweep_offsets));
+    if (clears_before == 0 || clears_same == 0 || clears_after == 0)
+      fail($sformatf("UNDERFLOW clears: %0d before, %0d in the cycle of, %0d after the last %s",
+                     clears_before, clears_same, clears_after, "underflow"));
+  endtask
+
+  // UNDERFLOW around core resets alone, after slot 0's life. The first reset
+  // ends with a STATUS read in its first hclk cycle, the second with a clear.
+  task automatic core_reset_begin();
+    core_quiet = 1;
+    lanes.allow_stop = 1;
+    @(posedge core_clk);
+    #0.4 core_rst_n = 1'b0;
+    wait_status(MAIN, 1 << CORE_RESET_BIT, 1 << CORE_RESET_BIT, 500, "CORE_RESET");
+  endtask
+
+  task automatic core_reset_end();
+    era++;
+    plan_epoch(0);
+    wait_status(MAIN, 1 << CORE_RESET_BIT, 0, 2000, "leaving core reset");
+    core_quiet = 0;
+    wait (lanes.epochs == planned_epochs);
+    lanes.allow_stop = 0;
+  endtask
+
+  task automatic underflow_core_resets();
+    underflow_stop(0);
+
+    core_reset_begin();
+    ahb.set_entry(0, STATUS, 0, '0, OKAY);
+    release_reset(0, 1, SPARE, 0, -1, 0, 0);
+    if (ahb.seq_waits[0] != 0 || ahb.seq_rdata[0][UNDERFLOW_BIT] !== 1'b1 ||
+        ahb.seq_rdata[0][CORE_RESET_BIT] !== 1'b1)
+      fail($sformatf("STATUS 0x%08h with %0d wait states in the first cycle after core reset",
+                     ahb.seq_rdata[0], ahb.seq_waits[0]));
+    core_reset_end();
+
+    // The link is still seen down, so the clear completes at once.
+    core_reset_begin();
+    clear_entries(0, 1);
+    release_reset(0, 5, SPARE, 0, -1, 0, 0);
+    if (ahb.seq_waits[0] != 0)
+      fail($sformatf("clear in the first cycle after core reset took %0d wait states",
+                     ahb.seq_waits[0]));
+    clear_checks("clear in the first cycle after core reset", 0, 1);
+    core_reset_end();
+  endtask
+
+  // UNDERFLOW around hclk resets alone, after slot 0's life. The clear has no
+  // reset, so neither of its levels may clear the flag at a reset, and the
+  // flag is set at two resets with one clear between them.
+  task automatic hclk_reset_begin();
+    @(posedge hclk);
+    #0.45 hresetn = 1'b0;
+    repeat (4) @(posedge hclk);
+  endtask
+
+  task automatic expect_underflow(bit level, string what);
+    logic [31:0] value;
+    #100;
+    read_reg(MAIN, STATUS, value);
+    if (value[UNDERFLOW_BIT] !== level)
+      fail($sformatf("STATUS 0x%08h %s", value, what));
+  endtask
+
+  task automatic underflow_hclk_resets();
+    realtime fall;
+    int edges;
+    underflow_stop(0);
+
+    // Writes in the reset and in the first two cycles after it are not taken.
+    hclk_reset_begin();
+    access(MAIN, STATUS, 1, 3'd2, UNDERFLOW_CLEAR, OKAY);
+    ahb.set_entry(0, STATUS, 1, UNDERFLOW_CLEAR, OKAY);
+    ahb.set_entry(1, STATUS, 1, UNDERFLOW_CLEAR, OKAY);
+    release_reset(1, 2, SPARE, 0, -1, 0, 0);
+    if (ahb.seq_waits[0] != 0 || ahb.seq_waits[1] != 0)
+      fail("STATUS writes in the first two cycles after hclk reset waited");
+    expect_underflow(1, "after clears written in and just after hclk reset");
+
+    // A read in the first cycle, and a clear in the third, which is taken
+    hclk_reset_begin();
+    ahb.set_entry(0, STATUS, 0, '0, OKAY);
+    ahb.set_entry(1, ID, 0, '0, OKAY);
+    clear_entries(2, 1);
+    release_reset(1, 7, SPARE, 0, -1, 0, 0);
+    if (ahb.seq_waits[0] != 0)
+      fail($sformatf("STATUS read in the first cycle after hclk reset took %0d wait states",
+                     ahb.seq_waits[0]));
+    clear_checks("clear in the third cycle after hclk reset", 2, 1);
+
+    underflow_stop(0);
+    hclk_reset_begin();
+    @(posedge hclk);
+    #0.45 hresetn = 1'b1;
+    expect_underflow(1, "after an hclk reset with UNDERFLOW set");
+
+    // A clear that completes at the third hclk edge after hresetn falls, where
+    // the register file takes the reset, is made.
+    ahb.acquire();
+    ahb.set_entry(0, STATUS, 1, UNDERFLOW_CLEAR, OKAY);
+    @(posedge hclk);
+    #0.45 hresetn = 1'b0;
+    fall = $realtime;
+    ahb.run(1, 0);
+    ahb.release_bus();
+    edges = int'($ceil((ahb.seq_end[0] - fall) / hclk_period));
+    if (edges != 3 || ahb.seq_waits[0] != 0)
+      fail($sformatf("clear at hclk reset: completed at edge %0d after hresetn fell", edges));
+    repeat (2) @(posedge hclk);
+    #0.45 hresetn = 1'b1;
+    expect_underflow(0, "after a clear that completed as hclk reset was taken");
+
+    // A clear made just before hresetn falls still takes effect.
+    underflow_stop(0);
+    ahb.acquire();
+    ahb.set_entry(0, STATUS, 1, UNDERFLOW_CLEAR, OKAY);
+    ahb.run(1, 0);
+    #0.35 hresetn = 1'b0;
+    ahb.release_bus();
+    repeat (4) @(posedge hclk);
+    #0.45 hresetn = 1'b1;
+    expect_underflow(0, "after a clear made just before hclk reset");
+  endtask
+
   // runs
   task automatic run_plain(int sets, int periods = 0, int ending = KEEP_RUNNING);
     for (int set = 0; set < 4; set++)
@@ -1480,7 +1937,7 @@
     write_reg(MAIN, slot_reg(0, SLOT_STATUS), 32'hffff_ffff, ERROR);
     write_reg(MAIN, slot_reg(0, START_FRAME), 32'hffff_ffff, ERROR);
     write_reg(MAIN, slot_reg(0, SLOT_CFG), 32'h07ff_000b, ERROR);
-    expect_reg(MAIN, ID, 32'h4647_0000 + NUM_SLOTS, "ID after a write");
+    expect_reg(MAIN, ID, ID_VALUE, "ID after a write");
     expect_reg(MAIN, slot_reg(0, SLOT_CFG), SLOT_CFG_RESET, "SLOT_CFG after mode 3");
     expect_reg(MAIN, slot_reg(0, START_FRAME), 0, "START_FRAME after a write");
     write_reg(MAIN, STATUS, 32'h0);
@@ -1558,7 +2015,8 @@
   endtask
 
   // The reset runs use slot 0 of the resets scenario. Its first life is cut
-  // in the middle of period 0, while symbol 1 is loading.
+  // in the middle of period 0, while symbol 1 is loading. Before that the
+  // FIFO runs dry once, so that the reset meets UNDERFLOW set.
   task automatic first_life(longint offset);
     bit ok;
     if (periods_of(0) != 2)
@@ -1569,6 +2027,8 @@
     send_symbol(0, int'(plan(0, 0)), 0);
     wait_slot(MAIN, 0, UNTIL_PLAYING, 80000, ok);
     call(slot_caller(0), OP_RECORD_START, 0, periods_of(0), planned_ending(0));
+    wait_frame(MAIN, boundary(0, 0) + 2000);
+    underflow_stop(1);
     wait_frame(MAIN, boundary(0, 0) + offset - 150);
     source.send(0, 0, int'(plan(0, 1)) * beats_of(0), beats_of(0), 1, 0);
     wait_frame(MAIN, boundary(0, 0) + offset);
@@ -1613,6 +2073,20 @@
     write_reg(MAIN, slot_reg(0, SLOT_CTRL), control);
     expect_reg(MAIN, slot_reg(0, SLOT_CTRL), control, "SLOT_CTRL written in core reset");
 
+    // UNDERFLOW is kept through the reset. Two clears in consecutive data
+    // phases complete at once while the link is down, and take effect.
+    read_reg(MAIN, STATUS, value);
+    if (value[UNDERFLOW_BIT] !== 1'b1)
+      fail($sformatf("STATUS 0x%08h in core reset, UNDERFLOW expected", value));
+    ahb.acquire();
+    clear_entries(0, 2);
+    ahb.run(5, 1);
+    ahb.release_bus();
+    if (ahb.seq_waits[0] != 0 || ahb.seq_waits[1] != 0)
+      fail($sformatf("UNDERFLOW clears in core reset took %0d and %0d wait states",
+                     ahb.seq_waits[0], ahb.seq_waits[1]));
+    clear_checks("clears back to back in core reset", 0, 1);
+
     // First cycle after: a gain write, then a twiddle write, and a beat without
     // sc_sos. Both writes end before the hclk side sees the core out of reset,
     // so only the full copy can carry the gain.
@@ -1666,6 +2140,7 @@
     enable_frame[0] = 0;
     call(slot_caller(0), OP_PLAY, 0, 1, KEEP_RUNNING, 1);
     finish_lives();
+    underflow_core_resets();
   endtask
 
   task automatic run_hclk_reset();
@@ -1713,10 +2188,11 @@
                      ahb.seq_waits[0]));
     #200;
 
-    // Registers are back at their defaults and the sticky flags are clear. DROP[1]
-    // is checked below, with the count of the beat that came as the reset ended.
+    // Registers are back at their defaults and the core's sticky flags are
+    // clear, while UNDERFLOW is still shown. DROP[1] is checked below, with the
+    // count of the beat that came as the reset ended.
     read_reg(MAIN, STATUS, value);
-    if ((value & (32'h0f15 | 1 << SLOT3_FLAG)) != 0)
+    if ((value & (32'h0f15 | 1 << SLOT3_FLAG)) != 0 || value[UNDERFLOW_BIT] !== 1'b1)
       fail($sformatf("STATUS 0x%08h after hclk reset", value));
     expect_reg(MAIN, slot_reg(0, SLOT_CTRL), 0, "SLOT_CTRL after hclk reset");
     expect_reg(MAIN, slot_reg(0, SLOT_CFG), SLOT_CFG_RESET, "SLOT_CFG after hclk reset");
@@ -1745,6 +2221,10 @@
       fail($sformatf("slot 1: DROPS %0d after two more beats", drops_of(value)));
     write_reg(MAIN, STATUS, 32'h2);
     wait_status(MAIN, 32'h1f, 0, 500, "DROP[1] cleared after hclk reset");
+    read_reg(MAIN, STATUS, value);
+    if (value[UNDERFLOW_BIT] !== 1'b1)
+      fail($sformatf("STATUS 0x%08h after a clear of DROP[1] alone", value));
+    clear_underflow("clear in mid-traffic after hclk reset");
 
     // The running slot ends period 0 with its old settings, drains and goes idle.
     wait_frame(MAIN, boundary(0, 1) - 200);
@@ -1762,6 +2242,7 @@
     setup(0);
     play_now(0, 1, KEEP_RUNNING);
     finish_lives();
+    underflow_hclk_resets();
   endtask
 
   task automatic run_dac_reset();
@@ -1793,7 +2274,7 @@
     source.finish(0);
     dac_reset_end();
     read_reg(MAIN, STATUS, value);
-    if (value[UNDERFLOW_BIT])
+    if (value[UNDERFLOW_BIT] !== 1'b0)
       fail("UNDERFLOW set after dac reset");
 
     // The converter clock runs at a tenth of its rate for 4 us. Frames then
@@ -1804,20 +2285,28 @@
     #4000;
     dac_period = DAC_PERIOD;
     read_reg(MAIN, STATUS, value);
-    if (value[UNDERFLOW_BIT])
+    if (value[UNDERFLOW_BIT] !== 1'b0)
       fail("UNDERFLOW set with the slow converter clock");
 
-    // The FIFO runs dry while core_clk stops. UNDERFLOW stays until dac_rst_n.
+    // UNDERFLOW clears in mid-traffic, around the last underflow of short
+    // stops of core_clk, each stop a run of zero samples in the output
+    #200;
+    underflow_sweep();
+    held_clears();
+
+    // The FIFO runs dry while core_clk stops. A clear is undone by the next
+    // underflow, so the flag stays set until dac_rst_n.
     wait_frame(MAIN, boundary(0, 1) + 4000);
     epoch_cap[planned_epochs - 1] = lanes.count;
     @(posedge core_clk);
     #0.2 core_clk_stopped = 1;
     #300;
     wait_status(MAIN, 1 << UNDERFLOW_BIT, 1 << UNDERFLOW_BIT, 500, "UNDERFLOW");
-    write_reg(MAIN, STATUS, 1 << UNDERFLOW_BIT);
+    write_reg(MAIN, STATUS, UNDERFLOW_CLEAR);
+    #20;
     read_reg(MAIN, STATUS, value);
-    if (!value[UNDERFLOW_BIT])
-      fail("UNDERFLOW cleared by a write");
+    if (value[UNDERFLOW_BIT] !== 1'b1)
+      fail("UNDERFLOW clear while the FIFO is still empty left the flag clear");
 
     // A converter reset of four cycles while core_clk is still stopped. The
     // converter side then waits for the core side, and the frames that were
@@ -1837,12 +2326,25 @@
     wait (lanes.epochs == planned_epochs);
     lanes.allow_stop = 0;
 
-    dac_reset_start(8, frozen);
-    @(posedge dac_clk);
-    #0.7 dac_rst_n = 1'b1;
+    // UNDERFLOW set again, then a converter reset with a clear written in it
+    // and one in its first hclk cycle, which find the flag clear
+    underflow_stop(0);
+    dac_reset_reads();
+    dac_reset_frozen(8, frozen);
+    access(MAIN, STATUS, 1, 3'd2, UNDERFLOW_CLEAR, OKAY);
+    if (op_waits[MAIN] != 0)
+      fail($sformatf("STATUS write in dac reset took %0d wait states", op_waits[MAIN]));
+    read_reg(MAIN, STATUS, value);
+    if (value[UNDERFLOW_BIT] !== 1'b0 || !value[DAC_RESET_BIT])
+      fail($sformatf("STATUS 0x%08h in dac reset", value));
+    ahb.set_entry(0, STATUS, 1, UNDERFLOW_CLEAR, OKAY);
+    release_reset(2, 1, SPARE, 0, -1, 0, 0);
+    if (ahb.seq_waits[0] != 0)
+      fail($sformatf("STATUS write in the first cycle after dac_rst_n took %0d wait states",
+                     ahb.seq_waits[0]));
     dac_reset_end();
     read_reg(MAIN, STATUS, value);
-    if (value[UNDERFLOW_BIT])
+    if (value[UNDERFLOW_BIT] !== 1'b0)
       fail("UNDERFLOW still set after dac reset");
     if (value[UNDERRUN_LSB])
       fail("slot 0: UNDERRUN set, the converter resets cost it a symbol");
@@ -2107,15 +2609,28 @@
     for (int e = 0; e < total && e < 16; e++) begin
       int first;
       int last;
+      int skipped;
+      int gap;
       first = lanes.epoch_first[e];
       last = e + 1 < lanes.epochs ? lanes.epoch_first[e + 1] - 4 : lanes.count;
       if (epoch_cap[e] >= 0 && last > epoch_cap[e])
         last = epoch_cap[e];
       if (last > LANE_DEPTH)
         last = LANE_DEPTH;
-      for (int g = first; g < last; g++)
-        check.compare(epoch_era[e], epoch_base[e] + longint'(g - first), lanes.rx0[g],
-                      lanes.rx1[g]);
+      skipped = 0;
+      gap = 0;
+      while (gap < gaps && gap_first[gap] < first)
+        gap++;
+      for (int g = first; g < last; g++) begin
+        if (gap < gaps && g == gap_first[gap]) begin
+          skipped += gap_length[gap];
+          g += gap_length[gap] - 1;
+          gap++;
+        end else begin
+          check.compare(epoch_era[e], epoch_base[e] + longint'(g - first - skipped),
+                        lanes.rx0[g], lanes.rx1[g]);
+        end
+      end
     end
 
     for (int antenna = 0; antenna < 2; antenna++) begin
@@ -2153,7 +2668,7 @@
   task automatic final_checks();
     logic [31:0] value;
     read_reg(MAIN, STATUS, value);
-    if (value[UNDERFLOW_BIT])
+    if (value[UNDERFLOW_BIT] !== 1'b0)
       fail("UNDERFLOW set");
     if (value[BAD_SLOT_BIT])
       fail("BAD_SLOT set");
--- a/tb/felg_tb_ahb.sv
+++ b/tb/felg_tb_ahb.sv
@@ -33,6 +33,7 @@
   logic [31:0] seq_rdata  [DEPTH];
   int          seq_resp   [DEPTH];
   int          seq_waits  [DEPTH];
+  realtime     seq_end    [DEPTH];
 
   bit armed = 0;
   bit owned = 0;
@@ -40,6 +41,7 @@
   int errors = 0;
   int transfers = 0;
   int error_responses = 0;
+  realtime edge_time = 0;
 
   initial begin
     hsel = 1'b0;
@@ -85,8 +87,10 @@
     hsize = seq_size[index];
   endtask
 
+  // seq_end is the hclk edge that ends the data phase
   task automatic complete(int index, logic response, logic [31:0] rdata);
     seq_rdata[index] = rdata;
+    seq_end[index] = edge_time;
     seq_resp[index] = response ? ERROR : OKAY;
     if (response) begin
       seq_waits[index]--;
@@ -151,6 +155,7 @@
         response = hresp;
         rdata = hrdata;
         @(posedge hclk);
+        edge_time = $realtime;
         #0.1;
         cycles++;
 
--- a/tb/felg_tb_lanes.sv
+++ b/tb/felg_tb_lanes.sv
@@ -44,6 +44,19 @@
   logic [7:0] part1 [3];
   realtime reset_edge = 0;
 
+  // The last all-zero samples while watch_zeros is set: the sample's number
+  // and the dac_clk rising edge that starts its bit time 0
+  localparam int ZEROS = 256;
+  bit watch_zeros = 0;
+  int zeros = 0;
+  int zero_sample [ZEROS];
+  realtime zero_edge [ZEROS];
+  realtime rise_time = 0;
+  realtime sample_edge = 0;
+
+  always @(posedge dac_clk)
+    rise_time = $realtime;
+
   task automatic report(string message);
     errors++;
     if (errors <= MAX_PRINTS)
@@ -100,6 +113,7 @@
           running = 1;
           part0[0] = lane0;
           part1[0] = lane1;
+          sample_edge = rise_time;
           bit_time = 1;
         end else if (armed && settled) begin
           if (frame0 === 1'b1)
@@ -120,6 +134,8 @@
         end else if (bit_time < 3) begin
           part0[bit_time] = lane0;
           part1[bit_time] = lane1;
+          if (bit_time == 0)
+            sample_edge = rise_time;
           bit_time++;
         end else begin
           if (count < DEPTH) begin
@@ -128,6 +144,12 @@
           end else if (count == DEPTH) begin
             report("sample store full");
           end
+          if (watch_zeros && {part0[2], lane0, part0[0], part0[1]} == 32'h0 &&
+              {part1[2], lane1, part1[0], part1[1]} == 32'h0) begin
+            zero_sample[zeros % ZEROS] = count;
+            zero_edge[zeros % ZEROS] = sample_edge;
+            zeros++;
+          end
           count++;
           bit_time = 0;
         end
