--- a/constraints/felgueiras_func.sdc
+++ b/constraints/felgueiras_func.sdc
@@ -97,7 +97,7 @@
 # held register that one qualifies. Bound each direction to one core_clk
 # period, so that Gray pointer bits and handshake data arrive in order, and
 # drop hold, which means nothing between unrelated clocks.
-foreach {from to} {hclk core_clk core_clk hclk core_clk dac_clk dac_clk core_clk dac_clk hclk} {
+foreach {from to} {hclk core_clk core_clk hclk core_clk dac_clk dac_clk core_clk dac_clk hclk hclk dac_clk} {
     set_max_delay 1000 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
     set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
 }
--- a/rtl/felg_dac.sv
+++ b/rtl/felg_dac.sv
@@ -4,7 +4,8 @@
 // In dac_clk the serializer stays idle with lanes and frames low until the FIFO first
 // holds a few entries, then sends one entry every two cycles as four bit times (I high
 // byte, I low byte, Q high byte, Q low byte). A sample that finds the FIFO empty goes
-// out as zero and sets the sticky underflow flag. Each output leaves through a
+// out as zero and sets the sticky underflow flag, which a toggle from the hclk
+// end clears. Each output leaves through a
 // falling-edge flop (shown while dac_clk is high), a rising-edge flop (shown while it
 // is low) and the output stage of its antenna, selected by the dac_clk pin ahead of
 // the scan mux.
@@ -25,6 +26,7 @@
   output logic [7:0] dac1_lane,
   output logic dac1_frame,
   output logic [1:0] fwd_clk,
+  input logic underflow_clear_toggle,
   output logic underflow
 );
 
@@ -85,11 +87,34 @@
     end
   end
 
+  // Underflow clear
+  // Each change of the hclk end's toggle is one clear. The synchronizer and the
+  // last value seen run through a dac_clk reset, so that a toggle made during one
+  // is taken while the flag is held clear, and never later. An underflow in the
+  // cycle of a clear wins.
+  logic underflow_clear_s;
+  logic underflow_clear_seen_q;
+  logic underflow_clear;
+
+  felg_sync u_sync_clear (
+    .clk(dac_clk),
+    .d(underflow_clear_toggle),
+    .q(underflow_clear_s)
+  );
+
+  always_ff @(posedge dac_clk) begin
+    underflow_clear_seen_q <= underflow_clear_s;
+  end
+
+  assign underflow_clear = underflow_clear_s ^ underflow_clear_seen_q;
+
   always_ff @(posedge dac_clk) begin
     if (dac_rst) begin
       underflow_q <= 1'b0;
     end else if (!read_hold && started_q && phase_q && empty) begin
       underflow_q <= 1'b1;
+    end else if (underflow_clear) begin
+      underflow_q <= 1'b0;
     end
   end
 
--- a/rtl/felg_regs.sv
+++ b/rtl/felg_regs.sv
@@ -28,6 +28,7 @@
 
   input  logic dac_rst_level,
   input  logic underflow_level,
+  output logic underflow_clear_toggle,
 
   output slot_cfg_t [NUM_SLOTS-1:0] cfg,
   input  slot_status_t [NUM_SLOTS-1:0] status,
@@ -94,6 +95,7 @@
     .busy_level(busy_level),
     .dac_rst_level(dac_rst_level),
     .underflow_level(underflow_level),
+    .underflow_clear_toggle(underflow_clear_toggle),
     .host_up(host_up),
     .host_live(host_live),
     .req(req),
--- a/rtl/felg_regs_host.sv
+++ b/rtl/felg_regs_host.sv
@@ -2,10 +2,11 @@
 // the crossing to the core.
 //
 // Reads of this domain's registers take no wait state. Every configuration write,
-// STATUS clear, core status read and twiddle access goes to the core end as a
-// toggle on req, with the held registers and a command word kept stable until ack
-// comes back. The crossing runs only while both domains are out of reset, and each
-// time it comes up we send a full copy.
+// STATUS clear of a core flag, core status read and twiddle access goes to the core
+// end as a toggle on req, with the held registers and a command word kept stable
+// until ack comes back. The crossing runs only while both domains are out of reset,
+// and each time it comes up we send a full copy. A clear of UNDERFLOW goes straight
+// to the dac_clk end as a toggle of its own.
 module felg_regs_host
   import felg_pkg::*;
 #(
@@ -36,6 +37,7 @@
   input  logic dac_rst_level,
   input  logic underflow_level,
 
+  output logic underflow_clear_toggle,
   output logic host_up,
   output logic host_live,
   output logic req,
@@ -59,7 +61,9 @@
     gain1: 16'h26dd
   };
 
-  localparam logic [31:0] ID_VALUE = 32'h4647_0000 + 32'(NUM_SLOTS);
+  // Layout revision: 0 for release 1.2, 1 from ECO 1
+  localparam logic [7:0] LAYOUT_REVISION = 8'd1;
+  localparam logic [31:0] ID_VALUE = 32'h4647_0000 + {16'd0, LAYOUT_REVISION, 8'd0} + 32'(NUM_SLOTS);
 
   localparam logic [1:0] CMD_COPY = 2'd0;
   localparam logic [1:0] CMD_STATUS = 2'd1;
@@ -364,6 +368,16 @@
     end
   end
 
+  // UNDERFLOW clear
+  // The toggle has no reset, so that an hclk reset can neither make a clear nor
+  // drop one already made. Each level lasts at least one hclk cycle, about two
+  // dac_clk cycles, so the far end sees every change.
+  always_ff @(posedge clk) begin
+    if (status_commit && ahb_hwdata[16]) begin
+      underflow_clear_toggle <= ~underflow_clear_toggle;
+    end
+  end
+
   // Request toggle and command word. host_live falls only with an hclk reset or once
   // the core end is seen down, so req never returns to 0 while the core end acts on it.
   always_ff @(posedge clk) begin
--- a/rtl/felgueiras.sv
+++ b/rtl/felgueiras.sv
@@ -298,6 +298,7 @@
 
   // Converter interface
   logic underflow;
+  logic underflow_clear_toggle;
 
   felg_dac u_dac (
     .core_clk(core_clk_root),
@@ -315,6 +316,7 @@
     .dac1_lane(dac1_lane),
     .dac1_frame(dac1_frame),
     .fwd_clk(fwd_clk),
+    .underflow_clear_toggle(underflow_clear_toggle),
     .underflow(underflow)
   );
 
@@ -340,6 +342,7 @@
     .ahb_hresp(ahb_hresp),
     .dac_rst_level(dac_rst),
     .underflow_level(underflow),
+    .underflow_clear_toggle(underflow_clear_toggle),
     .cfg(cfg),
     .status(status),
     .underrun_event(underrun_event),
