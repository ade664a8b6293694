--- a/rtl/ffs_reset_sync.sv
+++ b/rtl/ffs_reset_sync.sv
@@ -8,10 +8,10 @@
   logic stage;
 
   // Asserts at once, releases on the second edge after rst_in_n rises. The
-  // copy serves the few loads that need a fast reset (port gates, clock-gate
-  // forcing), away from the main output's fan-out to every flop. It follows
-  // the main output, one edge later, because the first stage of a
-  // synchronizer may feed nothing but the second.
+  // copy serves the port gates, which need a fast reset, away from the main
+  // output's fan-out to every flop. It follows the main output, one edge
+  // later, because the first stage of a synchronizer may feed nothing but
+  // the second.
   always_ff @(posedge clk or negedge rst_in_n) begin
     if (!rst_in_n) begin
       stage <= 1'b0;
--- a/rtl/ffs_ring.sv
+++ b/rtl/ffs_ring.sv
@@ -46,6 +46,7 @@
   logic [15:0] phase_scale;
 
   logic        req_sync;
+  logic        handshake_rst;
   logic        capture;
 
   logic        snap_busy;
@@ -109,18 +110,29 @@
     .q   (req_sync)
   );
 
-  assign capture = rst_n & req_sync & ~cfg_ack;
+  // The handshake (acknowledge, copy and status snapshot) takes the reset
+  // one edge late, from a register. The copy is not reset, and a reset
+  // asserted on the capture edge would otherwise reach its load enable with
+  // no edge between, leaving some bits old and some new.
+  always_ff @(posedge ring_clk) begin
+    handshake_rst <= ~rst_n;
+  end
+
+  assign capture = ~handshake_rst & req_sync & ~cfg_ack;
 
+  // The acknowledge takes the ring's own reset as well. If handshake_rst
+  // misses the edge on which the reset asserts, the next edge can still
+  // capture, from configuration registers that the reset may have left
+  // mixed, and the acknowledge must not rise with that copy.
   always_ff @(posedge ring_clk) begin
-    if (!rst_n) begin
+    if (!rst_n || handshake_rst) begin
       cfg_ack <= 1'b0;
     end else begin
       cfg_ack <= req_sync;
     end
   end
 
-  // Frozen copy, not reset: a ring reset must not change a copy that the
-  // core may be reading.
+  // Frozen copy, not reset
   always_ff @(posedge ring_clk) begin
     if (capture) begin
       copy_steps <= steps;
@@ -132,7 +144,7 @@
 
   // Status snapshot, cleared by a ring reset until the core's next exchange
   always_ff @(posedge ring_clk) begin
-    if (!rst_n) begin
+    if (handshake_rst) begin
       snap_busy <= 1'b0;
       snap_eig_valid <= 1'b0;
       snap_err_restart <= 1'b0;
--- a/rtl/langen_ffs.sv
+++ b/rtl/langen_ffs.sv
@@ -35,6 +35,7 @@
   // Resets
   logic core_rst_n;
   logic core_rst_fast_n;
+  logic gate_rst_n;
   logic ring_rst_n;
   logic ring_rst_fast_n;
   logic ring_up;
@@ -200,8 +201,8 @@
   logic         phase_valid;
   logic         phase_first;
 
-  // Reset synchronizers. The port gates and clock-gate forcing take each
-  // synchronizer's copy output, which has no other load.
+  // Reset synchronizers. The port gates take each synchronizer's copy
+  // output, which has no other load.
   ffs_reset_sync u_rst_core (
     .clk        (clk),
     .rst_in_n   (rst_n),
@@ -216,45 +217,52 @@
     .rst_copy_n (ring_rst_fast_n)
   );
 
-  // Clock gates, open during reset and scan shift
+  // Clock gates, open during reset and scan shift. The forcing comes from a
+  // register, the core reset one edge late, so that a reset's assertion
+  // reaches the gates' enables just after a clk edge and never inside a
+  // gate's latch window.
+  always_ff @(posedge clk) begin
+    gate_rst_n <= core_rst_n;
+  end
+
   ffs_clock_gate u_cg_ingest (
     .clk         (clk),
-    .enable      (cg_ingest | ~core_rst_fast_n),
+    .enable      (cg_ingest | ~gate_rst_n),
     .test_enable (scan_en),
     .gclk        (ingest_clk)
   );
 
   ffs_clock_gate u_cg_warp (
     .clk         (clk),
-    .enable      (cg_warp | ~core_rst_fast_n),
+    .enable      (cg_warp | ~gate_rst_n),
     .test_enable (scan_en),
     .gclk        (warp_clk)
   );
 
   ffs_clock_gate u_cg_resample (
     .clk         (clk),
-    .enable      (cg_resample | ~core_rst_fast_n),
+    .enable      (cg_resample | ~gate_rst_n),
     .test_enable (scan_en),
     .gclk        (resample_clk)
   );
 
   ffs_clock_gate u_cg_xform (
     .clk         (clk),
-    .enable      (cg_xform | ~core_rst_fast_n),
+    .enable      (cg_xform | ~gate_rst_n),
     .test_enable (scan_en),
     .gclk        (xform_clk)
   );
 
   ffs_clock_gate u_cg_divide (
     .clk         (clk),
-    .enable      (cg_divide | ~core_rst_fast_n),
+    .enable      (cg_divide | ~gate_rst_n),
     .test_enable (scan_en),
     .gclk        (divide_clk)
   );
 
   ffs_clock_gate u_cg_phase (
     .clk         (clk),
-    .enable      (cg_phase | ~core_rst_fast_n),
+    .enable      (cg_phase | ~gate_rst_n),
     .test_enable (scan_en),
     .gclk        (phase_clk)
   );
