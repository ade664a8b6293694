diff -ruN a/rtl/ffs_ring.sv b/rtl/ffs_ring.sv
--- a/rtl/ffs_ring.sv
+++ b/rtl/ffs_ring.sv
@@ -29,7 +29,8 @@
   input  logic        status_err_restart,
   input  logic        status_err_no_eig,
   input  logic [15:0] status_frame_count,
-  input  logic [15:0] status_solve_time
+  input  logic [15:0] status_solve_time,
+  input  logic        status_err_overrun
 );
 
   logic [39:0] shift;
@@ -51,12 +52,13 @@
   logic        snap_eig_valid;
   logic        snap_err_restart;
   logic        snap_err_no_eig;
+  logic        snap_err_overrun;
   logic [15:0] snap_frame_count;
   logic [15:0] snap_solve_time;
 
   // Status word
   assign status_word = {snap_busy, snap_eig_valid, snap_err_restart, snap_err_no_eig, err_ring,
-                        3'b000, snap_frame_count, snap_solve_time};
+                        snap_err_overrun, 2'b00, snap_frame_count, snap_solve_time};
 
   // Shift register
   always_ff @(posedge ring_clk) begin
@@ -135,6 +137,7 @@
       snap_eig_valid <= 1'b0;
       snap_err_restart <= 1'b0;
       snap_err_no_eig <= 1'b0;
+      snap_err_overrun <= 1'b0;
       snap_frame_count <= 16'd0;
       snap_solve_time <= 16'd0;
     end else if (capture) begin
@@ -142,6 +145,7 @@
       snap_eig_valid <= status_eig_valid;
       snap_err_restart <= status_err_restart;
       snap_err_no_eig <= status_err_no_eig;
+      snap_err_overrun <= status_err_overrun;
       snap_frame_count <= status_frame_count;
       snap_solve_time <= status_solve_time;
     end
diff -ruN a/rtl/ffs_seq.sv b/rtl/ffs_seq.sv
--- a/rtl/ffs_seq.sv
+++ b/rtl/ffs_seq.sv
@@ -86,7 +86,8 @@
   output logic        status_err_restart,
   output logic        status_err_no_eig,
   output logic [15:0] status_frame_count,
-  output logic [15:0] status_solve_time
+  output logic [15:0] status_solve_time,
+  output logic        status_err_overrun
 );
 
   typedef enum logic [2:0] {
@@ -110,6 +111,8 @@
   logic        frame_pending;
   logic        err_restart;
   logic        err_no_eig;
+  logic        err_overrun;
+  logic        solve_overrun;
   logic [15:0] frame_count;
   logic        busy;
   logic [15:0] solve_time;
@@ -153,10 +156,14 @@
   // Status
   assign busy = frame_pending | (state != SOLVE_IDLE);
 
+  // err_overrun sets on the edge that counts an output frame whose solve
+  // time E - S is over 100,000 cycles, the edge on which frame_count counts
+  // it, and stays set until the core's reset.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       err_restart <= 1'b0;
       err_no_eig <= 1'b0;
+      err_overrun <= 1'b0;
     end else begin
       if (err_restart_set) begin
         err_restart <= 1'b1;
@@ -164,6 +171,9 @@
       if (err_no_eig_set) begin
         err_no_eig <= 1'b1;
       end
+      if (p6_finish && solve_overrun) begin
+        err_overrun <= 1'b1;
+      end
     end
   end
 
@@ -177,9 +187,9 @@
   );
 
   assign guard_done = &guard;
-  assign status_changed = {busy, eig_valid, err_restart, err_no_eig, frame_count} !=
+  assign status_changed = {busy, eig_valid, err_restart, err_no_eig, err_overrun, frame_count} !=
                           {status_busy, status_eig_valid, status_err_restart, status_err_no_eig,
-                           status_frame_count};
+                           status_err_overrun, status_frame_count};
   assign begin_exchange = guard_done & ~cfg_req & ~ack_sync &
                           (pending_init | pending_frame | status_changed);
   assign end_exchange = cfg_req & ack_sync;
@@ -240,6 +250,7 @@
       status_eig_valid <= eig_valid;
       status_err_restart <= err_restart;
       status_err_no_eig <= err_no_eig;
+      status_err_overrun <= err_overrun;
       status_frame_count <= frame_count;
       status_solve_time <= solve_time;
     end
@@ -396,7 +407,8 @@
     .resample_start (resample_start),
     .xform_start    (xform_start),
     .phase_start    (phase_start),
-    .solve_time     (solve_time)
+    .solve_time     (solve_time),
+    .overrun        (solve_overrun)
   );
 
   timer_finish: assert property (@(posedge clk) disable iff (!rst_n) u_solve_timer.finish == p6_finish);
diff -ruN a/rtl/ffs_solve_timer.sv b/rtl/ffs_solve_timer.sv
--- a/rtl/ffs_solve_timer.sv
+++ b/rtl/ffs_solve_timer.sv
@@ -5,7 +5,9 @@
 // only, so that it can be added to a laid-out 1.1 block: the ingest's
 // frame_stored, which rises STORE_CYCLES cycles after S, and the sequencer's
 // state and start pulses with the phase unit's done, from which it forms the
-// sequencer's p6_finish, high in cycle E + 1.
+// sequencer's p6_finish, high in cycle E + 1. From release 1.5 it also shows
+// whether E - S is over the specification's solve-time limit of 100,000
+// cycles, for the sequencer's err_overrun.
 //
 // At most two frames are timed at once. A frame can be stored only after
 // the solve before it has released TGT in its last step, so the frame before
@@ -29,11 +31,15 @@
   input  logic        phase_start,
 
   // half the last output frame's solve time
-  output logic [15:0] solve_time
+  output logic [15:0] solve_time,
+
+  // the current timer is past the solve-time limit
+  output logic        overrun
 );
 
   localparam logic [16:0] CYCLES_MAX = '1;
   localparam logic [16:0] CYCLES_STORED = 17'(STORE_CYCLES);
+  localparam logic [16:0] CYCLES_LIMIT = 17'd100000;
 
   logic        finish;
   logic        cur_run;
@@ -52,6 +58,11 @@
   assign cur_step = (cur_cycles == CYCLES_MAX) ? CYCLES_MAX : cur_cycles + 17'd1;
   assign next_step = (next_cycles == CYCLES_MAX) ? CYCLES_MAX : next_cycles + 17'd1;
 
+  // While finish is high the current timer holds E - S, so overrun then says
+  // that the frame took more than 100,000 cycles. The saturated value,
+  // 131,071, is over the limit too.
+  assign overrun = cur_cycles > CYCLES_LIMIT;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       cur_run <= 1'b0;
diff -ruN a/rtl/langen_ffs.sv b/rtl/langen_ffs.sv
--- a/rtl/langen_ffs.sv
+++ b/rtl/langen_ffs.sv
@@ -80,6 +80,7 @@
   logic         status_err_no_eig;
   logic [15:0]  status_frame_count;
   logic [15:0]  status_solve_time;
+  logic         status_err_overrun;
   logic         ring_shift_out;
 
   // Pass control
@@ -367,7 +368,8 @@
     .status_err_restart (status_err_restart),
     .status_err_no_eig  (status_err_no_eig),
     .status_frame_count (status_frame_count),
-    .status_solve_time  (status_solve_time)
+    .status_solve_time  (status_solve_time),
+    .status_err_overrun (status_err_overrun)
   );
 
   // Register ring
@@ -388,7 +390,8 @@
     .status_err_restart (status_err_restart),
     .status_err_no_eig  (status_err_no_eig),
     .status_frame_count (status_frame_count),
-    .status_solve_time  (status_solve_time)
+    .status_solve_time  (status_solve_time),
+    .status_err_overrun (status_err_overrun)
   );
 
   // Gradient warper
