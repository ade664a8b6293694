diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -71,7 +71,7 @@
       "+test=backpressure",
       "+test=frame_errors",
       "+test=config",
-      "+test=rewrite",
+      "+test=overrun",
       "+test=eig_reload",
       "+test=solve_copy",
       "+test=solve_time"
diff -ruN a/tb/langen_ffs_tb.sv b/tb/langen_ffs_tb.sv
--- a/tb/langen_ffs_tb.sv
+++ b/tb/langen_ffs_tb.sv
@@ -38,6 +38,9 @@
   localparam int SNAPSHOT_EDGES_BEFORE = 2;
   localparam int SNAPSHOT_EDGES_AFTER = 2;
 
+  // a frame past the saturation of solve_time (131,070) and of the count (131,071)
+  localparam longint OVERRUN_SATURATED_CYCLES = 131072;
+
   // Clocks
 
   real period_ns = 1.0;
@@ -289,12 +292,13 @@
   bit exp_eig_valid = 1'b0;
   bit exp_err_restart = 1'b0;
   bit exp_err_no_eig = 1'b0;
+  bit exp_err_overrun = 1'b0;
   bit exp_err_ring = 1'b0;
   bit err_ring_unknown = 1'b0;
   int exp_frame_count = 0;
   logic [15:0] exp_solve_time = '0;
   bit status_stale = 1'b0;
-  logic [35:0] core_status_last = '0;
+  logic [36:0] core_status_last = '0;
   longint core_status_cycle = 0;
 
   // event counters for the tests
@@ -475,10 +479,12 @@
     s = solves.pop_front();
     solve_cycles.push_back(cycle - s.stored);
     exp_solve_time = solve_time_of(cycle - s.stored);
+    if (cycle - s.stored > SOLVE_LIMIT_CYCLES)
+      exp_err_overrun = 1'b1;
     solve_time_due = 1'b1;
     last_output_cycle = cycle;
-    $display("tb: output of case %s checked, %0d cycles from last target beat, solve_time %0d (cycle %0d)",
-             case_name[s.case_index], cycle - s.stored, exp_solve_time, cycle);
+    $display("tb: output of case %s checked, %0d cycles from last target beat, solve_time %0d, err_overrun %b (cycle %0d)",
+             case_name[s.case_index], cycle - s.stored, exp_solve_time, exp_err_overrun, cycle);
     if (out_mismatches != 0)
       fail($sformatf("case %s: %0d phase beats differ from the model", case_name[s.case_index], out_mismatches));
     out_beat = 0;
@@ -624,15 +630,15 @@
 
       // A ring reset clears the ring's status copy. The core refreshes it with an
       // exchange once it sees the ring leave reset, or when its own status changes.
-      if ({solves.size() != 0, exp_eig_valid, exp_err_restart, exp_err_no_eig, exp_frame_count[15:0],
-           exp_solve_time} != core_status_last) begin
+      if ({solves.size() != 0, exp_eig_valid, exp_err_restart, exp_err_no_eig, exp_err_overrun,
+           exp_frame_count[15:0], exp_solve_time} != core_status_last) begin
         status_stale = 1'b0;
         core_status_cycle = cycle;
       end
       if (ring_released_cycles >= STATUS_REFRESH_CYCLES)
         status_stale = 1'b0;
-      core_status_last = {solves.size() != 0, exp_eig_valid, exp_err_restart, exp_err_no_eig, exp_frame_count[15:0],
-                          exp_solve_time};
+      core_status_last = {solves.size() != 0, exp_eig_valid, exp_err_restart, exp_err_no_eig, exp_err_overrun,
+                          exp_frame_count[15:0], exp_solve_time};
 
       latest_solve_running = solves.size() != 0 && solves[solves.size() - 1].start >= 0 &&
                              cycle >= solves[solves.size() - 1].start + SOLVE_START_MARGIN;
@@ -673,6 +679,7 @@
     current_grid = -1;
     exp_err_restart = 1'b0;
     exp_err_no_eig = 1'b0;
+    exp_err_overrun = 1'b0;
     exp_frame_count = 0;
     exp_solve_time = '0;
     if (solve_time_due)
@@ -816,33 +823,45 @@
     ring_access(word, status);
   endtask
 
-  // Status is read by writing the ring's own word back, which changes nothing.
-  task automatic check_status(input string where);
-    logic [39:0] status;
-    logic [39:0] expected;
-    logic [39:0] care;
+  // Expected status word, and the bits that can be judged now
+  function automatic void expected_status(output logic [39:0] expected, output logic [39:0] care);
     expected = '0;
     expected[39] = solves.size() != 0;
     expected[38] = exp_eig_valid;
     expected[37] = exp_err_restart;
     expected[36] = exp_err_no_eig;
     expected[35] = exp_err_ring;
+    expected[34] = exp_err_overrun;
     expected[31:16] = exp_frame_count[15:0];
     expected[15:0] = exp_solve_time;
     care = '1;
     care[35] = !err_ring_unknown;
     if (status_stale) begin
       care[39:36] = '0;
+      care[34] = 1'b0;
       care[31:16] = '0;
       care[15:0] = '0;
     end
-    ring_access(ring_cfg, status);
+  endfunction
+
+  function automatic void compare_status(input string where, input logic [39:0] status,
+                                         input logic [39:0] expected, input logic [39:0] care);
     if (status_stale)
       $display("tb: no exchange since the ring reset, so only err_ring is checked");
-    $display("tb: status %s: busy %b eig_valid %b err_restart %b err_no_eig %b err_ring %b frame_count %0d solve_time %0d",
-             where, status[39], status[38], status[37], status[36], status[35], status[31:16], status[15:0]);
+    $display("tb: status %s: busy %b eig_valid %b err_restart %b err_no_eig %b err_ring %b err_overrun %b frame_count %0d solve_time %0d",
+             where, status[39], status[38], status[37], status[36], status[35], status[34], status[31:16], status[15:0]);
     if ((status & care) !== (expected & care))
       fail($sformatf("status %s is %h, expected %h", where, status, expected));
+  endfunction
+
+  // Status is read by writing the ring's own word back, which changes nothing.
+  task automatic check_status(input string where);
+    logic [39:0] status;
+    logic [39:0] expected;
+    logic [39:0] care;
+    expected_status(expected, care);
+    ring_access(ring_cfg, status);
+    compare_status(where, status, expected, care);
   endtask
 
   // Every phase frame's solve_time, read over the ring once the ring's copy has
@@ -858,10 +877,12 @@
     logic [39:0] word;
     logic [15:0] count;
     logic [15:0] solve_time;
+    bit overrun;
     bit cut;
     solve_time_reading = 1'b1;
     count = exp_frame_count[15:0];
     solve_time = exp_solve_time;
+    overrun = exp_err_overrun;
     ring_frame(RING_BITS, {40'd0, ring_cfg}, seen, cut);
     for (int k = 0; k < RING_BITS; k++)
       word[RING_BITS - 1 - k] = seen[k];
@@ -871,6 +892,8 @@
       if (word[31:16] !== count || word[15:0] !== solve_time)
         fail($sformatf("after phase frame %0d the ring reads frame_count %0d solve_time %0d, expected %0d and %0d",
                        count, word[31:16], word[15:0], count, solve_time));
+      if (word[34] !== overrun)
+        fail($sformatf("after phase frame %0d the ring reads err_overrun %b, expected %b", count, word[34], overrun));
     end
     solve_time_reading = 1'b0;
   endtask
@@ -1575,6 +1598,7 @@
     int last_edge;
     int old_count;
     logic [15:0] old_time;
+    bit old_overrun;
     logic seen [81];
     logic [39:0] word;
     bit cut;
@@ -1614,6 +1638,7 @@
         @(negedge ring_clk);
       old_count = exp_frame_count;
       old_time = exp_solve_time;
+      old_overrun = exp_err_overrun;
       snapshot_running = 1'b1;
 
       // a different length for each frame, so the two solve_time values differ
@@ -1627,16 +1652,18 @@
       snapshot_running = 1'b0;
       for (int k = 0; k < RING_BITS; k++)
         word[RING_BITS - 1 - k] = seen[k];
-      $display("tb: snapshot at ring edge %0d: frame_count %0d solve_time %0d", edge_count, word[31:16], word[15:0]);
+      $display("tb: snapshot at ring edge %0d: frame_count %0d solve_time %0d err_overrun %b",
+               edge_count, word[31:16], word[15:0], word[34]);
       if (cut)
         fail("bench: a snapshot read was cut");
-      else if (word[31:16] == old_count[15:0] && word[15:0] == old_time)
+      else if (word[31:16] == old_count[15:0] && word[15:0] == old_time && word[34] == old_overrun)
         side.push_back(0);
-      else if (word[31:16] == exp_frame_count[15:0] && word[15:0] == exp_solve_time)
+      else if (word[31:16] == exp_frame_count[15:0] && word[15:0] == exp_solve_time && word[34] == exp_err_overrun)
         side.push_back(1);
       else
-        fail($sformatf("snapshot at ring edge %0d reads frame_count %0d with solve_time %0d: frame %0d has %0d, frame %0d has %0d",
-                       edge_count, word[31:16], word[15:0], old_count, old_time, exp_frame_count, exp_solve_time));
+        fail($sformatf("snapshot at ring edge %0d reads frame_count %0d with solve_time %0d and err_overrun %b: frame %0d has %0d and %b, frame %0d has %0d and %b",
+                       edge_count, word[31:16], word[15:0], word[34], old_count, old_time, old_overrun,
+                       exp_frame_count, exp_solve_time, exp_err_overrun));
       wait_solve_time_read();
     end
 
@@ -1732,6 +1759,161 @@
     check_status("after the saturated frames");
   endtask
 
+  // A frame whose last phase beat waits; stored is the cycle of its last target beat
+  task automatic hold_frame(input int c, output longint stored);
+    int stored_before;
+    stored_before = frames_stored;
+    push_frame(c);
+    phs_stop_beat = BEATS - 1;
+    wait_frames_stored(stored_before + 1);
+    stored = solves[solves.size() - 1].stored;
+    wait_last_beat_held();
+  endtask
+
+  // The first status word that the ring loads with busy low, after the last
+  // phase beat of a frame with none behind it. It comes from the exchange
+  // that carries the frame's count, so it must also carry the frame's flag.
+  task automatic check_first_new_status(input string where);
+    logic [39:0] status;
+    logic [39:0] expected;
+    logic [39:0] care;
+    int edges;
+    while (ring_busy)
+      @(negedge ring_clk);
+    edges = 0;
+    do begin
+      @(posedge ring_clk);
+      #0.5;
+      edges++;
+    end while (ring_out === 1'b1 && edges < 100);
+    if (ring_out !== 1'b0)
+      fail("busy still shows on ring_out 100 ring edges after the last phase frame");
+    $display("tb: busy falls on ring edge %0d after the last phase beat", edges);
+    expected_status(expected, care);
+    ring_access(ring_cfg, status);
+    compare_status(where, status, expected, care);
+  endtask
+
+  // err_overrun over the ring: frames of exactly 100,000 and of 100,001
+  // cycles and one past saturation, other frames that end while a count is
+  // over the limit, the flag through later frames and a write behind an
+  // output, and each reset alone. The run begins as the rewrite run does,
+  // because the bench may have only twelve runs.
+  task automatic run_overrun();
+    int steps1_case;
+    int rewrite_case;
+    int queued_case;
+    int g;
+    int dropped_before;
+    int done_before;
+    longint stored;
+    logic [39:0] status;
+    steps1_case = find_case("steps1");
+    rewrite_case = find_case("rewrite");
+    queued_case = find_case("queued");
+    g = find_grid("eig");
+    run_rewrite();
+    watchdog_cycles = 800000;
+    phs_low_pct = 0;
+    wait_solve_time_read();
+    use_case(steps1_case);
+
+    // exactly the limit leaves the flag clear
+    hold_frame(steps1_case, stored);
+    release_last_beat(stored + SOLVE_LIMIT_CYCLES);
+    wait_solve_time_read();
+    check_status("after a frame of exactly 100,000 cycles");
+
+    // Eigenvalue, abandoned and dropped frames end while the held frame's
+    // count is over the limit, and set nothing.
+    hold_frame(steps1_case, stored);
+    while (cycle <= stored + SOLVE_LIMIT_CYCLES + 1)
+      @(negedge clk);
+    load_grid("eig");
+    dropped_before = frames_dropped;
+    ring_write(grid_config());
+    push_beats(SRC_GRID + g, 0, 300, 1'b1);
+    wait_open_beats(50);
+    use_case(steps1_case);
+    wait_tgt_sent();
+    push_frame(steps1_case);
+    wait_tgt_sent();
+    while (frames_dropped != dropped_before + 1)
+      @(negedge clk);
+    wait_cycles(SETTLE_CYCLES);
+    check_status("while a frame is held past the limit");
+    load_grid("eig");
+    use_case(steps1_case);
+
+    // past saturation the flag sets
+    snapshot_running = 1'b1;
+    release_last_beat(stored + OVERRUN_SATURATED_CYCLES);
+    check_first_new_status("with busy low after a saturated frame");
+    snapshot_running = 1'b0;
+    wait_solve_time_read();
+
+    // The flag stays through frames within the limit. The status holds still
+    // while a stored frame waits behind an output, so a write then reaches
+    // only the frame after it.
+    done_before = outputs_done;
+    push_frame(rewrite_case);
+    wait_frames_stored(frames_stored + 1);
+    wait_solve_running();
+    push_frame(steps1_case);
+    wait_frames_stored(frames_stored + 1);
+    if (outputs_done != done_before)
+      fail("bench: the second frame was not stored during the first one's solve");
+    while (out_beat < 1000)
+      @(negedge clk);
+    phs_hold_low = 1'b1;
+    write_behind_output = 1'b1;
+    use_case(queued_case);
+    write_behind_output = 1'b0;
+    check_status("while a frame waits behind an output with the flag set");
+    phs_hold_low = 1'b0;
+    wait_outputs(done_before + 2);
+    wait_solve_time_read();
+    use_case(steps1_case);
+    wait_cycles(SETTLE_CYCLES);
+    check_status("after frames within the limit");
+
+    // A ring reset alone clears the ring's copy. No exchange can have
+    // brought the core's flag back by the first ring edge after the ring
+    // leaves reset, since the request crosses a synchronizer first.
+    ring_reset_assert(1'b0);
+    wait_cycles(50);
+    ring_reset_release();
+    do begin
+      @(posedge ring_clk);
+      #0.05;
+    end while (!ring_edge_live);
+    ring_access(ring_cfg, status);
+    $display("tb: status at the first ring edge after a ring reset: %h", status);
+    if (status !== '0)
+      fail($sformatf("status at the first ring edge after a ring reset is %h, expected 0", status));
+    wait_cycles(SETTLE_CYCLES);
+    check_status("after the exchange that follows a ring reset");
+
+    // a core reset clears it
+    core_reset_assert();
+    wait_cycles(20);
+    core_reset_release();
+    wait_cycles(SETTLE_CYCLES);
+    check_status("after a core reset with the flag set");
+
+    // one cycle over the limit sets it
+    load_grid("eig");
+    use_case(steps1_case);
+    hold_frame(steps1_case, stored);
+    snapshot_running = 1'b1;
+    release_last_beat(stored + SOLVE_LIMIT_CYCLES + 1);
+    check_first_new_status("with busy low after a frame of 100,001 cycles");
+    snapshot_running = 1'b0;
+    wait_solve_time_read();
+    wait_cycles(SETTLE_CYCLES);
+    check_status("after a frame of 100,001 cycles");
+  endtask
+
   // Run selection
 
   initial begin
@@ -1752,6 +1934,7 @@
       "eig_reload": run_eig_reload();
       "solve_copy": run_solve_copy();
       "solve_time": run_solve_time();
+      "overrun": run_overrun();
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
diff -ruN a/tests/cases/overrun_bit_zero.sed b/tests/cases/overrun_bit_zero.sed
--- a/tests/cases/overrun_bit_zero.sed
+++ b/tests/cases/overrun_bit_zero.sed
@@ -0,0 +1,4 @@
+# expect langen_ffs_tb +test=overrun: status with busy low after a saturated frame
+# expect langen_ffs_tb +test=solve_time: after phase frame
+# For rtl/ffs_ring.sv after eco/overrun/rtl.patch: status bit 34 stays 0
+s/^\(  *\)snap_err_overrun, 2'b00, /\11'b0, 2'b00, /
diff -ruN a/tests/cases/overrun_drop_sets.sed b/tests/cases/overrun_drop_sets.sed
--- a/tests/cases/overrun_drop_sets.sed
+++ b/tests/cases/overrun_drop_sets.sed
@@ -0,0 +1,3 @@
+# expect langen_ffs_tb +test=overrun: status while a frame is held past the limit
+# For rtl/ffs_seq.sv after eco/overrun/rtl.patch: a dropped frame sets the flag while a count is over the limit
+s/^      if (p6_finish && solve_overrun) begin$/      if ((p6_finish | err_no_eig_set) \&\& solve_overrun) begin/
diff -ruN a/tests/cases/overrun_eig_sets.sed b/tests/cases/overrun_eig_sets.sed
--- a/tests/cases/overrun_eig_sets.sed
+++ b/tests/cases/overrun_eig_sets.sed
@@ -0,0 +1,9 @@
+# expect langen_ffs_tb +test=overrun: status while a frame is held past the limit
+# For rtl/ffs_seq.sv after eco/overrun/rtl.patch: the end of an eigenvalue frame sets the flag while a count is over the limit
+/^  \/\/ Status$/i\
+  logic eig_valid_before;\
+\
+  always_ff @(posedge clk)\
+    eig_valid_before <= eig_valid;\
+
+s/^      if (p6_finish && solve_overrun) begin$/      if ((p6_finish | (eig_valid \& ~eig_valid_before)) \&\& solve_overrun) begin/
diff -ruN a/tests/cases/overrun_exchange_loop.sed b/tests/cases/overrun_exchange_loop.sed
--- a/tests/cases/overrun_exchange_loop.sed
+++ b/tests/cases/overrun_exchange_loop.sed
@@ -0,0 +1,3 @@
+# expect langen_ffs_tb +test=overrun: phase beats differ from the model
+# For rtl/ffs_seq.sv after eco/overrun/rtl.patch: the exchange compare takes the sent flag as 0, so exchanges never stop while the flag is set
+s/^\(  *\)status_err_overrun, status_frame_count};$/\11'b0, status_frame_count};/
diff -ruN a/tests/cases/overrun_late.sed b/tests/cases/overrun_late.sed
--- a/tests/cases/overrun_late.sed
+++ b/tests/cases/overrun_late.sed
@@ -0,0 +1,9 @@
+# expect langen_ffs_tb +test=overrun: status with busy low after a saturated frame
+# For rtl/ffs_seq.sv after eco/overrun/rtl.patch: the flag sets one clk cycle after frame_count and reaches the ring in a second exchange
+/^  \/\/ Status$/i\
+  logic overrun_late;\
+\
+  always_ff @(posedge clk)\
+    overrun_late <= p6_finish & solve_overrun;\
+
+s/^      if (p6_finish && solve_overrun) begin$/      if (overrun_late) begin/
diff -ruN a/tests/cases/overrun_limit_high.sed b/tests/cases/overrun_limit_high.sed
--- a/tests/cases/overrun_limit_high.sed
+++ b/tests/cases/overrun_limit_high.sed
@@ -0,0 +1,3 @@
+# expect langen_ffs_tb +test=overrun: status with busy low after a frame of 100,001 cycles
+# For rtl/ffs_solve_timer.sv after eco/overrun/rtl.patch: the limit is one cycle high, so 100,001 cycles leave the flag clear
+s/^\(  localparam logic \[16:0\] CYCLES_LIMIT = \)17'd100000;$/\117'd100001;/
diff -ruN a/tests/cases/overrun_limit_low.sed b/tests/cases/overrun_limit_low.sed
--- a/tests/cases/overrun_limit_low.sed
+++ b/tests/cases/overrun_limit_low.sed
@@ -0,0 +1,3 @@
+# expect langen_ffs_tb +test=overrun: after phase frame 3 the ring reads err_overrun 1, expected 0
+# For rtl/ffs_solve_timer.sv after eco/overrun/rtl.patch: a frame of exactly 100,000 cycles sets the flag
+s/^  assign overrun = cur_cycles > CYCLES_LIMIT;$/  assign overrun = cur_cycles >= CYCLES_LIMIT;/
diff -ruN a/tests/cases/overrun_no_core_reset.sed b/tests/cases/overrun_no_core_reset.sed
--- a/tests/cases/overrun_no_core_reset.sed
+++ b/tests/cases/overrun_no_core_reset.sed
@@ -0,0 +1,3 @@
+# expect langen_ffs_tb +test=overrun: status after a core reset with the flag set
+# For rtl/ffs_seq.sv after eco/overrun/rtl.patch: a core reset leaves the flag set
+/^      err_overrun <= 1'b0;$/d
diff -ruN a/tests/cases/overrun_no_finish.sed b/tests/cases/overrun_no_finish.sed
--- a/tests/cases/overrun_no_finish.sed
+++ b/tests/cases/overrun_no_finish.sed
@@ -0,0 +1,3 @@
+# expect langen_ffs_tb +test=overrun: status while a frame is held past the limit
+# For rtl/ffs_seq.sv after eco/overrun/rtl.patch: the flag sets as soon as a count passes the limit, before the frame is counted
+s/^      if (p6_finish && solve_overrun) begin$/      if (solve_overrun) begin/
diff -ruN a/tests/cases/overrun_not_sticky.sed b/tests/cases/overrun_not_sticky.sed
--- a/tests/cases/overrun_not_sticky.sed
+++ b/tests/cases/overrun_not_sticky.sed
@@ -0,0 +1,4 @@
+# expect langen_ffs_tb +test=overrun: after phase frame 5 the ring reads err_overrun 0, expected 1
+# For rtl/ffs_seq.sv after eco/overrun/rtl.patch: every counted frame writes the flag, so a short frame clears it
+s/^      if (p6_finish && solve_overrun) begin$/      if (p6_finish) begin/
+s/^        err_overrun <= 1'b1;$/        err_overrun <= solve_overrun;/
diff -ruN a/tests/cases/overrun_restart_sets.sed b/tests/cases/overrun_restart_sets.sed
--- a/tests/cases/overrun_restart_sets.sed
+++ b/tests/cases/overrun_restart_sets.sed
@@ -0,0 +1,3 @@
+# expect langen_ffs_tb +test=overrun: status while a frame is held past the limit
+# For rtl/ffs_seq.sv after eco/overrun/rtl.patch: an abandoned frame sets the flag while a count is over the limit
+s/^      if (p6_finish && solve_overrun) begin$/      if ((p6_finish | err_restart_set) \&\& solve_overrun) begin/
diff -ruN a/tests/cases/overrun_ring_reset_kept.sed b/tests/cases/overrun_ring_reset_kept.sed
--- a/tests/cases/overrun_ring_reset_kept.sed
+++ b/tests/cases/overrun_ring_reset_kept.sed
@@ -0,0 +1,3 @@
+# expect langen_ffs_tb +test=overrun: status at the first ring edge after a ring reset
+# For rtl/ffs_ring.sv after eco/overrun/rtl.patch: a ring reset leaves the ring's copy of the flag set
+/^      snap_err_overrun <= 1'b0;$/d
diff -ruN a/tests/cases/overrun_wrap.sed b/tests/cases/overrun_wrap.sed
--- a/tests/cases/overrun_wrap.sed
+++ b/tests/cases/overrun_wrap.sed
@@ -0,0 +1,3 @@
+# expect langen_ffs_tb +test=overrun: status with busy low after a saturated frame
+# For rtl/ffs_solve_timer.sv after eco/overrun/rtl.patch: the cycle counts wrap instead of stopping at all ones, so a saturated frame leaves the flag clear
+s/(\(cur\|next\)_cycles == CYCLES_MAX) ? CYCLES_MAX : //
diff -ruN a/tests/cases/solve_time_split.sed b/tests/cases/solve_time_split.sed
--- a/tests/cases/solve_time_split.sed
+++ b/tests/cases/solve_time_split.sed
@@ -1,5 +1,5 @@
 # expect langen_ffs_tb +test=solve_time: snapshot at ring edge
-# For rtl/ffs_seq.sv after eco/rtl.patch: solve_time moves one clk cycle after frame_count and reaches the ring in a second exchange
+# For rtl/ffs_seq.sv after eco/rtl.patch and eco/overrun/rtl.patch: solve_time moves one clk cycle after frame_count and reaches the ring in a second exchange
 /^  ffs_solve_timer #($/i\
   logic [15:0] solve_time_early;\
 \
@@ -7,5 +7,5 @@
     solve_time <= solve_time_early;\
 
 /u_solve_timer (/,/);/s/\.solve_time     (solve_time)/.solve_time     (solve_time_early)/
-s/^\(  assign status_changed = {busy, eig_valid, err_restart, err_no_eig, frame_count\)} !=$/\1, solve_time} !=/
-s/^\(                           status_frame_count\)};$/\1, status_solve_time};/
+s/^\(  assign status_changed = {busy, eig_valid, err_restart, err_no_eig, err_overrun, frame_count\)} !=$/\1, solve_time} !=/
+s/^\(                           status_err_overrun, status_frame_count\)};$/\1, status_solve_time};/
diff -ruN a/tests/units/run_overrun_cases.sh b/tests/units/run_overrun_cases.sh
--- a/tests/units/run_overrun_cases.sh
+++ b/tests/units/run_overrun_cases.sh
@@ -0,0 +1,133 @@
+#!/bin/bash
+# Bad inputs for the overrun flag's checks: each tests/cases/overrun_*.sed
+# spoils one RTL file of a copy, and every top bench run named on its expect
+# lines must then fail with that message. Exits non-zero on any other outcome.
+set -u
+cd "$(dirname "$0")/../.."
+out=build/top/overrun_cases
+rm -rf "$out"
+mkdir -p "$out"
+passed=0
+failed=0
+
+# Two builds side by side, two threads each
+jobs=2
+verilate="verilator --binary --timing --no-assert -Wno-fatal -Wno-lint -Wno-style -j 2"
+bench=langen_ffs_tb
+
+result() {
+  if [ "$2" = 0 ]; then
+    echo "PASS $1"
+    passed=$((passed + 1))
+  else
+    echo "FAIL $1"
+    failed=$((failed + 1))
+  fi
+}
+
+# Expect lines: "# expect langen_ffs_tb PLUSARGS: MESSAGE"
+expects() {
+  sed -n 's/^# expect langen_ffs_tb \([^:]*\): \(.*\)$/\1|\2/p' "$1"
+}
+
+# Build the top bench on a folder's RTL, then run each expect line. A run's
+# log gets the name of its line number.
+build_and_run() {
+  local dir=$1
+  local case_file=$2
+  local line
+  local number=0
+  $verilate --top-module $bench -Mdir "$dir/$bench" -o $bench \
+    "$dir/rtl/ffs_pkg.sv" $(ls "$dir"/rtl/*.sv | grep -v ffs_pkg.sv) \
+    tb/fakeram_256x128.sv tb/cells/ICGx1_ASAP7_75t_R.sv tb/langen_ffs_tb.sv > "$dir/build.log" 2>&1
+  while IFS= read -r line; do
+    number=$((number + 1))
+    if [ -x "$dir/$bench/$bench" ]; then
+      timeout 900 "$dir/$bench/$bench" ${line%%|*} +period_ns=1.0 > "$dir/run$number.log" 2>&1
+    else
+      echo "no binary for $bench" > "$dir/run$number.log"
+    fi
+  done < <(expects "$case_file")
+}
+
+# A run passes when its last line is the bench's pass line
+run_passed() {
+  grep -qE "^BENCH PASS$" "$1" && ! grep -qE "BENCH FAIL|%Error" "$1"
+}
+
+cases=$(ls tests/cases/overrun_*.sed 2>/dev/null)
+if [ -z "$cases" ]; then
+  result "overrun cases found" 1
+  echo "$passed passed, $failed failed"
+  exit 1
+fi
+
+# Every run once on the unspoilt RTL, which must pass
+mkdir -p "$out/clean"
+cp -r rtl "$out/clean/rtl"
+for case_file in $cases; do
+  expects "$case_file" | cut -d'|' -f1
+done | sort -u | sed 's/^\(.*\)$/# expect langen_ffs_tb \1: clean/' > "$out/clean/expect.sed"
+
+# Spoilt copies
+for case_file in $cases; do
+  name=$(basename "$case_file" .sed)
+  file=$(sed -n 's/^# For \(rtl\/[A-Za-z0-9_]*\.sv\).*/\1/p' "$case_file")
+  mkdir -p "$out/$name"
+  cp -r rtl "$out/$name/rtl"
+  if [ -n "$file" ] && [ -f "$file" ]; then
+    sed -i -f "$case_file" "$out/$name/$file"
+  fi
+done
+
+# Builds and runs, a few at a time
+running=0
+for dir in "$out/clean" $(for c in $cases; do echo "$out/$(basename "$c" .sed)"; done); do
+  if [ "$dir" = "$out/clean" ]; then
+    case_file="$out/clean/expect.sed"
+  else
+    case_file="tests/cases/$(basename "$dir").sed"
+  fi
+  build_and_run "$dir" "$case_file" &
+  running=$((running + 1))
+  if [ "$running" -ge "$jobs" ]; then
+    wait -n
+    running=$((running - 1))
+  fi
+done
+wait
+
+# Clean runs
+number=0
+while IFS= read -r line; do
+  number=$((number + 1))
+  run_passed "$out/clean/run$number.log"
+  result "clean ${line%%|*}" $?
+done < <(expects "$out/clean/expect.sed")
+
+# Spoilt runs: each must fail with its message
+for case_file in $cases; do
+  name=$(basename "$case_file" .sed)
+  file=$(sed -n 's/^# For \(rtl\/[A-Za-z0-9_]*\.sv\).*/\1/p' "$case_file")
+  if [ -z "$file" ] || [ ! -f "$file" ] || cmp -s "$file" "$out/$name/$file"; then
+    result "$name: changes no RTL file" 1
+    continue
+  fi
+  if [ -z "$(expects "$case_file")" ]; then
+    result "$name: no expect line" 1
+    continue
+  fi
+  number=0
+  while IFS= read -r line; do
+    number=$((number + 1))
+    log="$out/$name/run$number.log"
+    status=1
+    if ! run_passed "$log" && grep "BENCH FAIL" "$log" | grep -qF "${line#*|}"; then
+      status=0
+    fi
+    result "$name: ${line%%|*} fails with '${line#*|}'" $status
+  done < <(expects "$case_file")
+done
+
+echo "$passed passed, $failed failed"
+[ "$failed" = 0 ]
