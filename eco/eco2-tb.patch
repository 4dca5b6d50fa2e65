--- a/tb/README.rst
+++ b/tb/README.rst
@@ -151,8 +151,10 @@
        then exact output of both slots
    * - ``core_reset``
      - resets
-     - core reset in period 0 while symbol 1 loads and a twiddle write
-       waits for the core; see below
+     - twelve core resets during playout, taken at steps through a sample,
+       after each of which the samples must follow in frame order (see
+       "Layout revision 2 (ECO 2)"); then a core reset in period 0 while
+       symbol 1 loads and a twiddle write waits for the core; see below
    * - ``hclk_reset``
      - resets
      - hresetn in period 0; see below
@@ -297,7 +299,8 @@
 sample after the reset must be that frame. On the first mismatch of a run
 the bench prints the nearby frame that the sample does match, which shows an
 offset at once. The last four samples before a reset stopped the serializer
-are not compared.
+are not compared here. The first part of ``core_reset`` checks those of its
+core resets on their own.
 
 Some runs play fewer periods than their scenario holds, to keep them short:
 ``lte_single`` stops after two periods (the drain is then not compared, only
@@ -851,6 +854,76 @@
      - 118
      - 1.2
 
+Layout revision 2 (ECO 2)
+-------------------------
+
+ECO 2 keeps every FIFO entry unchanged in a core reset. In revision 1 the
+core reset opened the clock gate of every entry, so the entries took the
+crossbar's last word while the serializer could still read them for two to
+three dac_clk cycles. A core reset during playout then sent a sample of a
+later frame after the frames that were due, and no run compared it, because
+it falls in the last four samples before the serializer stops. The bench
+changes are ``eco/eco2-tb.patch``, applied after ``eco/eco2-rtl.patch``.
+``ID`` must read 0x4647_0203 (0x4647_0204 with four slots), and the
+``core_reset`` run now begins with a part that covers the fault. It stays in
+that run because sign-off allows a bench of twelve runs at most.
+
+That part plays slot 0 of ``resets`` on both antennas and takes twelve core
+resets of four to six core cycles, each about 400 to 1,860 frames into
+period 0 of a life, with the FIFO in steady state. The bench places the
+core_clk edge that takes each reset at an offset from the start of a sample
+at the lanes (bit time 0). The offsets step through both dac_clk cycles of
+the sample in sixths of a cycle, from 0.17 to 3.90 ns, each within 80 ps,
+since the core_clk edges drift by 72 ps against the samples. The slot stays
+enabled through the reset, so after each one the bench sends its symbol
+again and a new life starts before the next reset. After the twelfth it
+disables the slot, waits until it is idle and gives it back its routing, and
+the run goes on as before with the reset described above.
+
+Every sample that leaves after core_rst_n falls must be the next frame in
+order after the last one compared. Only the last of them may be cut short,
+with the bytes that were not sent low (interface, "Resets" and "Converter
+interface"). A sample cut after its first bit time is not stored, so the
+lane receiver keeps its byte, which must match too. The lanes and frame
+lanes must be low within four core_clk and five dac_clk cycles of the reset
+edge, and the lane receiver checks at every dac_clk edge that they stay low
+and that the forwarded clocks run. A sample out of order fails the run with
+a line that names both frames::
+
+    core reset 4: out-of-order sample 2 after the edge is frame 6214 cut after 2 bytes, frame 6210 was due (reset era 4)
+
+.. list-table::
+   :header-rows: 1
+
+   * - RTL
+     - ``felgueiras``
+     - ``felgueiras4``
+   * - revision 1 (ECO 1 patches only)
+     - fails: 12 of 12 resets out of order, the sample four or five frames
+       ahead, plus the revision in ``ID``
+     - fails, the same
+   * - revision 2
+     - passes: two or three whole samples after each edge, lanes low 8.9
+       to 12.9 ns after it
+     - passes, the same
+
+The part simulates 358 us and took 2.3 to 4.9 s in Verilator on the shared
+machine as a run of its own, and the whole ``core_reset`` run 4 to 6 s.
+
+With the part in front, the rest of ``core_reset`` meets its resets at
+other points, and felgueiras4's mutant 11 (``link_ok`` held at 1 in the
+hclk end's outstanding term), which the run had caught on the ECO 1 copy,
+survived the first whole run of ECO 2. After a core reset it holds a
+write while req has returned to 0 and the hclk end still sees ack at 1,
+which happens only when the reset finds both at 1. The UNDERFLOW clear in the first cycle
+after a core reset is therefore made after two core resets, one request
+apart, and must complete at once after each. The mutant then fails
+``core_reset`` ("clear in the first cycle after a second core reset took 1
+wait states") in felgueiras4's build, and the unmutated RTL passes in both
+designs. The four-state simulator gives the same results. With revision 2
+RTL no reset left a sample cut short, so the check of a cut sample was not
+exercised.
+
 Known misses
 ------------
 
--- a/tb/felg_tb.sv
+++ b/tb/felg_tb.sv
@@ -57,8 +57,8 @@
 `endif
   localparam int UNBUILT = 3;
 
-  // ID: 0x4647, the layout revision (1 from ECO 1) and the slots built
-  localparam logic [7:0] LAYOUT_REVISION = 8'd1;
+  // ID: 0x4647, the layout revision (2 from ECO 2) and the slots built
+  localparam logic [7:0] LAYOUT_REVISION = 8'd2;
   localparam logic [31:0] ID_VALUE = {16'h4647, LAYOUT_REVISION, 8'(NUM_SLOTS)};
 
   // Beats for slot 3 set BAD_SLOT when it is not built, and DROP[3] when it is.
@@ -124,6 +124,11 @@
   always @(posedge hclk)
     hclk_rise = $realtime;
 
+  realtime core_rise = 0;
+
+  always @(posedge core_clk)
+    core_rise = $realtime;
+
   // Number of the first dac_clk rising edge after time t. An edge still to
   // come is predicted at the present period.
   function automatic longint rise_after(realtime t);
@@ -1573,6 +1578,18 @@
                      ahb.seq_waits[0]));
     clear_checks("clear in the first cycle after core reset", 0, 1);
     core_reset_end();
+
+    // The same once more, one request later, so that the two resets find req
+    // and ack at both levels. The clear must complete at once after each.
+    underflow_stop(0);
+    core_reset_begin();
+    clear_entries(0, 1);
+    release_reset(0, 5, SPARE, 0, -1, 0, 0);
+    if (ahb.seq_waits[0] != 0)
+      fail($sformatf("clear in the first cycle after a second core reset took %0d wait states",
+                     ahb.seq_waits[0]));
+    clear_checks("clear in the first cycle after a second core reset", 0, 1);
+    core_reset_end();
   endtask
 
   // UNDERFLOW around hclk resets alone, after slot 0's life. The clear has no
@@ -2143,6 +2160,140 @@
     underflow_core_resets();
   endtask
 
+  // Core resets in mid-stream. Each one is taken at the core_clk edge that
+  // lies a set offset after the start of a sample, and the offsets step
+  // through both dac_clk cycles of the sample in sixths of a cycle.
+  localparam int STREAM_RESETS = 12;
+
+  // Drops core_rst_n 0.4 ns before the core_clk edge that comes the offset
+  // (within 80 ps) after the start of bit time 0 of a sample. The sample is
+  // the one after a sample seen starting, because in steady state they follow
+  // each other every two dac_clk cycles. The core_clk edges drift by 72 ps
+  // against the samples, so a fit is found within 14 samples.
+  task automatic core_reset_in_sample(input real offset, output realtime sample_start,
+                                      output realtime taken);
+    realtime target;
+    realtime due;
+    forever begin
+      @(posedge dac_clk);
+      #0.01;
+      if (dac0_frame === 1'b1) begin
+        target = $realtime - 0.01 + 2.0 * dac_period + offset;
+        taken = core_rise + $ceil((target - core_rise) / core_period) * core_period;
+        if (taken - target < 0.08)
+          break;
+      end
+    end
+    due = target - offset;
+    sample_start = due;
+    fork
+      begin
+        #(due + 0.01 - $realtime);
+        if (dac0_frame !== 1'b1)
+          fail($sformatf("no sample starts at %0.3f ns, where a core reset was placed", due));
+      end
+    join_none
+    #(taken - 0.4 - $realtime);
+    core_rst_n = 1'b0;
+  endtask
+
+  // Every sample that leaves after the reset edge must be the next frame in
+  // order, and only the last may be cut short. The lanes must then go low
+  // within four core_clk and five dac_clk cycles of the edge.
+  task automatic stream_reset(int index, real offset);
+    realtime sample_start;
+    realtime taken;
+    realtime fall;
+    realtime low_after;
+    int epoch;
+    int first;
+    int last;
+    int stops;
+    longint frame;
+    bit in_order;
+    string shown;
+
+    epoch = lanes.epochs - 1;
+    stops = lanes.stops;
+    lanes.allow_stop = 1;
+    core_quiet = 1;
+    core_reset_in_sample(offset, sample_start, taken);
+    fall = $realtime;
+    first = lanes.count;
+    repeat (4 + index % 3) @(posedge core_clk);
+    #0.4 core_rst_n = 1'b1;
+    for (int waited = 0; waited < 100 && lanes.stops == stops; waited++)
+      #1;
+    if (lanes.stops == stops)
+      fatal($sformatf("core reset %0d: the serializer still runs 100 ns after the edge", index));
+    low_after = lanes.stop_time - fall;
+    last = lanes.count;
+    if (low_after > 4.0 * core_period + 5.0 * dac_period)
+      fail($sformatf("core reset %0d: lanes low only %0.2f ns after the edge", index, low_after));
+
+    // samples after the edge
+    in_order = 1;
+    frame = epoch_base[epoch] + longint'(first - lanes.epoch_first[epoch]);
+    for (int g = first; g < last && in_order; g++) begin
+      int fewest;
+      fewest = g == last - 1 && lanes.cut_bytes == 0 ? 2 : 4;
+      if (check.shown_bytes(era, frame, lanes.rx0[g], lanes.rx1[g], fewest) < 0) begin
+        in_order = 0;
+        shown = {check.frame_shown(era, frame, lanes.rx0[g], lanes.rx1[g], 2),
+                 $sformatf(", frame %0d was due (reset era %0d)", frame, era)};
+        fail($sformatf("core reset %0d: out-of-order sample %0d after the edge is %s", index,
+                       g - first, shown));
+      end
+      frame++;
+    end
+    if (in_order && lanes.cut_bytes > 0 &&
+        check.shown_bytes(era, frame, lanes.cut0, lanes.cut1, lanes.cut_bytes) != lanes.cut_bytes)
+      fail($sformatf("core reset %0d: cut sample 0x%08h 0x%08h (%0d bytes) is not frame %0d",
+                     index, lanes.cut0, lanes.cut1, lanes.cut_bytes, frame));
+    note($sformatf("core reset %0d: edge %0.3f ns into a sample, then %0d samples and %0d bytes",
+                   index, taken - sample_start, last - first, lanes.cut_bytes));
+    note($sformatf("core reset %0d: lanes low %0.2f ns after core_rst_n fell", index, low_after));
+
+    check.cut_life(set_life[0], epoch_base[epoch] + longint'(last - lanes.epoch_first[epoch]) -
+                   set_start[0], NEVER);
+    era++;
+    plan_epoch(0);
+    wait_status(MAIN, 1 << CORE_RESET_BIT, 0, 2000, "leaving core reset");
+    core_quiet = 0;
+    wait (lanes.epochs == planned_epochs);
+    lanes.allow_stop = 0;
+  endtask
+
+  // The slot stays enabled through each core reset, and opens a bank for a
+  // new life when the core runs again.
+  task automatic stream_life();
+    bit ok;
+    wait_slot(MAIN, 0, UNTIL_BANK_OPEN, 5000, ok);
+    send_symbol(0, int'(plan(0, 0)), 0);
+    wait_slot(MAIN, 0, UNTIL_PLAYING, 80000, ok);
+    enable_frame[0] = 0;
+    call(slot_caller(0), OP_RECORD_START, 0, 1, KEEP_RUNNING);
+  endtask
+
+  // The core_reset run takes these resets first, then leaves slot 0 disabled
+  // and idle, with its routing as the scenario gives it, for the reset that
+  // run_core_reset makes.
+  task automatic core_reset_stream();
+    logic [31:0] route;
+    bit ok;
+    route = cfg_words[3];
+    cfg_words[3] = cfg(0, 3) | 32'h30;
+    setup(0);
+    for (int index = 0; index < STREAM_RESETS; index++) begin
+      stream_life();
+      wait_frame(MAIN, set_start[0] + 400 + 131 * index);
+      stream_reset(index, (real'(index) + 0.5) * dac_period / 6.0);
+    end
+    write_reg(MAIN, slot_reg(0, SLOT_CTRL), cfg(0, 3) & ~32'h1);
+    wait_slot(MAIN, 0, UNTIL_IDLE, 1000, ok);
+    cfg_words[3] = route;
+  endtask
+
   task automatic run_hclk_reset();
     logic [31:0] value;
     logic [31:0] gain_first;
@@ -2756,7 +2907,10 @@
       "mode_change": run_mode_change();
       "disable": run_disable();
       "ahb_b2b": run_ahb_b2b();
-      "core_reset": run_core_reset();
+      "core_reset": begin
+        core_reset_stream();
+        run_core_reset();
+      end
       "hclk_reset": run_hclk_reset();
       "dac_reset": run_dac_reset();
       "twiddle_rate": run_twiddle_rate();
--- a/tb/felg_tb_check.sv
+++ b/tb/felg_tb_check.sv
@@ -153,6 +153,45 @@
     end
   endfunction
 
+  // A sample cut short keeps its first bytes in lane order (I high, I low,
+  // Q high, Q low) and sends the rest as zero.
+  function automatic logic [31:0] first_bytes(logic [31:0] value, int bytes);
+    return value & {bytes > 2 ? 8'hff : 8'h00, bytes > 3 ? 8'hff : 8'h00,
+                    bytes > 0 ? 8'hff : 8'h00, bytes > 1 ? 8'hff : 8'h00};
+  endfunction
+
+  // Bytes of a frame that a sample shows on both antennas, from four down to
+  // fewest, or -1 when it is not that frame or the frame is not known
+  function automatic int shown_bytes(int era, longint frame, logic [31:0] got0, logic [31:0] got1,
+                                     int fewest);
+    logic [31:0] value0;
+    logic [31:0] value1;
+    bit is_nonzero;
+    if (frame < 0 || !expected(era, frame, 0, value0, is_nonzero) ||
+        !expected(era, frame, 1, value1, is_nonzero))
+      return -1;
+    for (int bytes = 4; bytes >= fewest; bytes--)
+      if (got0 === first_bytes(value0, bytes) && got1 === first_bytes(value1, bytes))
+        return bytes;
+    return -1;
+  endfunction
+
+  // The frame near a sample that it shows, in whole or cut short, for messages
+  function automatic string frame_shown(int era, longint frame, logic [31:0] got0,
+                                        logic [31:0] got1, int fewest);
+    for (longint offset = 1; offset <= 64; offset++) begin
+      for (int sign = 1; sign >= -1; sign -= 2) begin
+        int bytes;
+        bytes = shown_bytes(era, frame + sign * offset, got0, got1, fewest);
+        if (bytes == 4)
+          return $sformatf("frame %0d", frame + sign * offset);
+        if (bytes > 0)
+          return $sformatf("frame %0d cut after %0d bytes", frame + sign * offset, bytes);
+      end
+    end
+    return "no frame within 64";
+  endfunction
+
   function automatic void compare(int era, longint frame, logic [31:0] got0, logic [31:0] got1);
     for (int antenna = 0; antenna < antennas; antenna++) begin
       logic [31:0] value;
--- a/tb/felg_tb_lanes.sv
+++ b/tb/felg_tb_lanes.sv
@@ -54,6 +54,13 @@
   realtime rise_time = 0;
   realtime sample_edge = 0;
 
+  // The last stop: its time, and the bytes of a sample cut short there in lane
+  // order (I high, I low, Q high), held in place in {Q, I} with the rest zero
+  realtime stop_time = 0;
+  int cut_bytes = 0;
+  logic [31:0] cut0 = '0;
+  logic [31:0] cut1 = '0;
+
   always @(posedge dac_clk)
     rise_time = $realtime;
 
@@ -69,6 +76,12 @@
   task automatic stop(string why);
     if (running) begin
       stops++;
+      stop_time = $realtime;
+      cut_bytes = bit_time;
+      cut0 = {bit_time > 2 ? part0[2] : 8'h00, 8'h00, bit_time > 0 ? part0[0] : 8'h00,
+              bit_time > 1 ? part0[1] : 8'h00};
+      cut1 = {bit_time > 2 ? part1[2] : 8'h00, 8'h00, bit_time > 0 ? part1[0] : 8'h00,
+              bit_time > 1 ? part1[1] : 8'h00};
       if (!allow_stop)
         report($sformatf("serializer stopped (%s) after sample %0d", why, count));
     end
