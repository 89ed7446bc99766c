Release 1.2, RTL: a register-port write to a status counter (0x02 to 0x05)
clears it at the vclk edge of the access; the clear joins the counter's reset
term. Applied by make (eco/clear.mk) with patch -p1 to a copy of rtl/ in
build/clear/src; the frozen rtl/ keeps building release 1.1.

diff -ruN a/rtl/vlu_counter.sv b/rtl/vlu_counter.sv
--- a/rtl/vlu_counter.sv
+++ b/rtl/vlu_counter.sv
@@ -2,22 +2,29 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_en,
+  input  logic        clear,
   input  logic [1:0]  increment,
   output logic [31:0] count
 );
 
   logic count_clk;
 
-  // the clock also runs in reset, so that the synchronous clear lands
+  // a register write clears the count as the reset does: one term opens the
+  // clock gate and zeroes the count, and the increment meets no new gate
+  logic zero_n;
+
+  assign zero_n = rst_n && !clear;
+
+  // the clock also runs in reset and clear, so that the synchronous clear lands
   vlu_clock_gate u_count_gate (
     .clk         (clk),
-    .enable      (increment != 2'd0 || !rst_n),
+    .enable      (increment != 2'd0 || !zero_n),
     .test_enable (scan_en),
     .gated_clk   (count_clk)
   );
 
   always_ff @(posedge count_clk) begin
-    if (!rst_n) begin
+    if (!zero_n) begin
       count <= 32'd0;
     end else begin
       count <= count + 32'(increment);
diff -ruN a/rtl/vlu_registers.sv b/rtl/vlu_registers.sv
--- a/rtl/vlu_registers.sv
+++ b/rtl/vlu_registers.sv
@@ -95,8 +95,17 @@
     end
   end
 
-  // counters
+  // counters, each cleared by a write to its address whatever the data
   logic [1:0] vrf_write_count;
+  logic       clear_lines_fetched;
+  logic       clear_loads_completed;
+  logic       clear_vrf_writes;
+  logic       clear_head_wait_cycles;
+
+  assign clear_lines_fetched    = write && hold_addr == LINES_FETCHED_ADDRESS;
+  assign clear_loads_completed  = write && hold_addr == LOADS_COMPLETED_ADDRESS;
+  assign clear_vrf_writes       = write && hold_addr == VRF_WRITES_ADDRESS;
+  assign clear_head_wait_cycles = write && hold_addr == HEAD_WAIT_CYCLES_ADDRESS;
 
   assign vrf_write_count = {1'b0, write0_valid} + {1'b0, write1_valid};
 
@@ -104,6 +113,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .scan_en   (scan_en),
+    .clear     (clear_lines_fetched),
     .increment ({1'b0, fill_valid}),
     .count     (lines_fetched)
   );
@@ -112,6 +122,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .scan_en   (scan_en),
+    .clear     (clear_loads_completed),
     .increment ({1'b0, completion_valid}),
     .count     (loads_completed)
   );
@@ -120,6 +131,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .scan_en   (scan_en),
+    .clear     (clear_vrf_writes),
     .increment (vrf_write_count),
     .count     (vrf_writes)
   );
@@ -128,6 +140,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .scan_en   (scan_en),
+    .clear     (clear_head_wait_cycles),
     .increment ({1'b0, head_wait}),
     .count     (head_wait_cycles)
   );
