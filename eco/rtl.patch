diff --git a/rtl/ffs_ingest.sv b/rtl/ffs_ingest.sv
index cfa1499..b613102 100644
--- a/rtl/ffs_ingest.sv
+++ b/rtl/ffs_ingest.sv
@@ -70,6 +70,7 @@ module ffs_ingest
   logic [10:0]  in_count;
   logic [63:0]  beat;
   logic         launch;
+  logic         last_target_beat;
 
   logic [LOG_LATENCY-1:0] log_valid;
   logic [3:0][14:0]       log_points;
@@ -311,6 +312,15 @@ module ffs_ingest
 
   assign frame_mean = {1'b0, mean};
 
+  // The sequencer's solve timer sees a target frame's last beat as
+  // frame_stored, 19 cycles later: launch, 15 log stages to out_last,
+  // last_delay, last_final, frame_stored. The clock runs throughout, since
+  // the state is LOAD, DRAIN and then HOLD.
+  assign last_target_beat = take & ~tgt_first & (state == FRAME_LOAD) & (in_count == 11'd2047) & ~eig_frame;
+
+  store_latency: assert property (@(posedge clk) disable iff (!rst_n)
+    frame_stored |-> $past($past(last_target_beat, 10), 9));
+
   // Clock gate: on while a frame or its writes are in flight
   assign active = (state != FRAME_IDLE) | launch | (|log_valid) | beat_sum_valid | last_delay | last_final;
 
diff --git a/rtl/ffs_ring.sv b/rtl/ffs_ring.sv
index f1205bd..6e8293c 100644
--- a/rtl/ffs_ring.sv
+++ b/rtl/ffs_ring.sv
@@ -28,7 +28,8 @@ module ffs_ring
   input  logic        status_eig_valid,
   input  logic        status_err_restart,
   input  logic        status_err_no_eig,
-  input  logic [15:0] status_frame_count
+  input  logic [15:0] status_frame_count,
+  input  logic [15:0] status_solve_time
 );
 
   logic [39:0] shift;
@@ -51,10 +52,11 @@ module ffs_ring
   logic        snap_err_restart;
   logic        snap_err_no_eig;
   logic [15:0] snap_frame_count;
+  logic [15:0] snap_solve_time;
 
   // Status word
   assign status_word = {snap_busy, snap_eig_valid, snap_err_restart, snap_err_no_eig, err_ring,
-                        3'b000, snap_frame_count, 16'h0000};
+                        3'b000, snap_frame_count, snap_solve_time};
 
   // Shift register
   always_ff @(posedge ring_clk) begin
@@ -134,12 +136,14 @@ module ffs_ring
       snap_err_restart <= 1'b0;
       snap_err_no_eig <= 1'b0;
       snap_frame_count <= 16'd0;
+      snap_solve_time <= 16'd0;
     end else if (capture) begin
       snap_busy <= status_busy;
       snap_eig_valid <= status_eig_valid;
       snap_err_restart <= status_err_restart;
       snap_err_no_eig <= status_err_no_eig;
       snap_frame_count <= status_frame_count;
+      snap_solve_time <= status_solve_time;
     end
   end
 
diff --git a/rtl/ffs_seq.sv b/rtl/ffs_seq.sv
index b086bf2..1c64c20 100644
--- a/rtl/ffs_seq.sv
+++ b/rtl/ffs_seq.sv
@@ -85,7 +85,8 @@ module ffs_seq
   output logic        status_eig_valid,
   output logic        status_err_restart,
   output logic        status_err_no_eig,
-  output logic [15:0] status_frame_count
+  output logic [15:0] status_frame_count,
+  output logic [15:0] status_solve_time
 );
 
   typedef enum logic [2:0] {
@@ -111,6 +112,7 @@ module ffs_seq
   logic        err_no_eig;
   logic [15:0] frame_count;
   logic        busy;
+  logic [15:0] solve_time;
 
   // handshake
   logic [4:0]  guard;
@@ -239,9 +241,16 @@ module ffs_seq
       status_err_restart <= err_restart;
       status_err_no_eig <= err_no_eig;
       status_frame_count <= frame_count;
+      status_solve_time <= solve_time;
     end
   end
 
+  // The solve time changes only on the edge that counts an output frame, so
+  // a status that differs from the one sent also shows in frame_count.
+  solve_time_sent: assert property (@(posedge clk) disable iff (!rst_n)
+    (guard_done && !pending_init && (frame_count == status_frame_count)) |->
+    (solve_time == status_solve_time));
+
   // Pass completion
   assign last_step = (step == solve_steps - 4'd1);
   assign any_start = warp_start | resample_start | xform_start | phase_start;
@@ -374,6 +383,24 @@ module ffs_seq
 
   assign first_step = (step == 4'd0);
 
+  // Solve time of each output frame, shown with its frame_count
+  ffs_solve_timer #(
+    .STATE_P6 (SOLVE_P6)
+  ) u_solve_timer (
+    .clk            (clk),
+    .rst_n          (rst_n),
+    .frame_stored   (frame_stored),
+    .solve_state    (state),
+    .phase_done     (phase_done),
+    .warp_start     (warp_start),
+    .resample_start (resample_start),
+    .xform_start    (xform_start),
+    .phase_start    (phase_start),
+    .solve_time     (solve_time)
+  );
+
+  timer_finish: assert property (@(posedge clk) disable iff (!rst_n) u_solve_timer.finish == p6_finish);
+
   // Solve parameters, taken from the latest copy at solve start
   always_ff @(posedge clk) begin
     if (solve_go) begin
diff --git a/rtl/ffs_solve_timer.sv b/rtl/ffs_solve_timer.sv
new file mode 100644
index 0000000..e745b05
--- /dev/null
+++ b/rtl/ffs_solve_timer.sv
@@ -0,0 +1,90 @@
+// Solve timer. Times each target frame in core cycles, from the beat that
+// completes it in TGT (cycle S) to the last phase beat of its output (cycle
+// E), and shows floor((E - S) / 2), saturated at 0xFFFF, from the edge on
+// which the sequencer counts that output frame. It reads register outputs
+// only, so that it can be added to a laid-out 1.1 block: the ingest's
+// frame_stored, which rises STORE_CYCLES cycles after S, and the sequencer's
+// state and start pulses with the phase unit's done, from which it forms the
+// sequencer's p6_finish, high in cycle E + 1.
+//
+// At most two frames are timed at once. A frame can be stored only after
+// the solve before it has released TGT in its last step, so the frame before
+// that one has ended. The current timer holds the oldest frame, whose solve
+// or output ends first, and the next timer a frame stored behind it, which
+// counts its wait.
+module ffs_solve_timer #(
+  parameter int         STORE_CYCLES = 19,
+  parameter logic [2:0] STATE_P6 = 3'd6
+) (
+  input  logic        clk,
+  input  logic        rst_n,
+
+  // register outputs of the ingest, the sequencer and the phase unit
+  input  logic        frame_stored,
+  input  logic [2:0]  solve_state,
+  input  logic        phase_done,
+  input  logic        warp_start,
+  input  logic        resample_start,
+  input  logic        xform_start,
+  input  logic        phase_start,
+
+  // half the last output frame's solve time
+  output logic [15:0] solve_time
+);
+
+  localparam logic [16:0] CYCLES_MAX = '1;
+  localparam logic [16:0] CYCLES_STORED = 17'(STORE_CYCLES);
+
+  logic        finish;
+  logic        cur_run;
+  logic [16:0] cur_cycles;
+  logic [16:0] cur_step;
+  logic        next_run;
+  logic [16:0] next_cycles;
+  logic [16:0] next_step;
+
+  // The sequencer's p6_finish, from the same registers
+  assign finish = (solve_state == STATE_P6) & phase_done &
+                  ~(warp_start | resample_start | xform_start | phase_start);
+
+  // A timer holds c - S - 1 in cycle c, so it holds E - S when finish is
+  // high. It stops at its all-ones value, whose half is 0xFFFF.
+  assign cur_step = (cur_cycles == CYCLES_MAX) ? CYCLES_MAX : cur_cycles + 17'd1;
+  assign next_step = (next_cycles == CYCLES_MAX) ? CYCLES_MAX : next_cycles + 17'd1;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      cur_run <= 1'b0;
+      cur_cycles <= 17'd0;
+      next_run <= 1'b0;
+      next_cycles <= 17'd0;
+      solve_time <= 16'd0;
+    end else begin
+      if (finish) begin
+        solve_time <= cur_cycles[16:1];
+        cur_run <= next_run | frame_stored;
+        cur_cycles <= next_run ? next_step : CYCLES_STORED;
+        next_run <= 1'b0;
+      end else if (frame_stored && cur_run) begin
+        cur_cycles <= cur_step;
+        next_run <= 1'b1;
+        next_cycles <= CYCLES_STORED;
+      end else if (frame_stored) begin
+        cur_run <= 1'b1;
+        cur_cycles <= CYCLES_STORED;
+      end else begin
+        if (cur_run) begin
+          cur_cycles <= cur_step;
+        end
+        if (next_run) begin
+          next_cycles <= next_step;
+        end
+      end
+    end
+  end
+
+  // Every output frame was timed, and no third frame is stored.
+  finish_timed: assert property (@(posedge clk) disable iff (!rst_n) finish |-> cur_run);
+  two_frames: assert property (@(posedge clk) disable iff (!rst_n) frame_stored |-> !next_run);
+
+endmodule
diff --git a/rtl/langen_ffs.sv b/rtl/langen_ffs.sv
index 46757f7..25ab323 100644
--- a/rtl/langen_ffs.sv
+++ b/rtl/langen_ffs.sv
@@ -79,6 +79,7 @@ module langen_ffs
   logic         status_err_restart;
   logic         status_err_no_eig;
   logic [15:0]  status_frame_count;
+  logic [15:0]  status_solve_time;
   logic         ring_shift_out;
 
   // Pass control
@@ -365,7 +366,8 @@ module langen_ffs
     .status_eig_valid   (status_eig_valid),
     .status_err_restart (status_err_restart),
     .status_err_no_eig  (status_err_no_eig),
-    .status_frame_count (status_frame_count)
+    .status_frame_count (status_frame_count),
+    .status_solve_time  (status_solve_time)
   );
 
   // Register ring
@@ -385,7 +387,8 @@ module langen_ffs
     .status_eig_valid   (status_eig_valid),
     .status_err_restart (status_err_restart),
     .status_err_no_eig  (status_err_no_eig),
-    .status_frame_count (status_frame_count)
+    .status_frame_count (status_frame_count),
+    .status_solve_time  (status_solve_time)
   );
 
   // Gradient warper
