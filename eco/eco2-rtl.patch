diff -ruN a/rtl/felg_fifo.sv b/rtl/felg_fifo.sv
--- a/rtl/felg_fifo.sv
+++ b/rtl/felg_fifo.sv
@@ -204,15 +204,16 @@
     end
   end
 
-  // Storage, one clock gate per entry. The core reset opens every gate, as it does
-  // elsewhere in the domain.
+  // Storage, one clock gate per entry. An entry changes only when it is written, and
+  // never in a core reset, because the serializer may still read it until it sees the
+  // reset's request.
   logic [DEPTH-1:0] entry_clk;
 
   for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
     logic entry_enable;
     logic [63:0] entry_q;
 
-    assign entry_enable = (write_accept && write_binary_q[3:0] == 4'(e)) || core_rst;
+    assign entry_enable = write_accept && write_binary_q[3:0] == 4'(e);
 
     felg_clock_gate u_gate (
       .clk(core_clk),
diff -ruN a/rtl/felg_regs_host.sv b/rtl/felg_regs_host.sv
--- a/rtl/felg_regs_host.sv
+++ b/rtl/felg_regs_host.sv
@@ -61,8 +61,8 @@
     gain1: 16'h26dd
   };
 
-  // Layout revision: 0 for release 1.2, 1 from ECO 1
-  localparam logic [7:0] LAYOUT_REVISION = 8'd1;
+  // Layout revision: 0 for release 1.2, 1 from ECO 1, 2 from ECO 2
+  localparam logic [7:0] LAYOUT_REVISION = 8'd2;
   localparam logic [31:0] ID_VALUE = 32'h4647_0000 + {16'd0, LAYOUT_REVISION, 8'd0} + 32'(NUM_SLOTS);
 
   localparam logic [1:0] CMD_COPY = 2'd0;
