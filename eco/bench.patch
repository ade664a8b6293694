diff -ruN -x __pycache__ a/design.json b/design.json
--- a/design.json	2026-12-22 13:11:02.622624165 +0000
+++ b/design.json	2026-12-22 13:11:02.635576408 +0000
@@ -73,7 +73,8 @@
       "+test=config",
       "+test=rewrite",
       "+test=eig_reload",
-      "+test=solve_copy"
+      "+test=solve_copy",
+      "+test=solve_time"
     ]
   },
   "spec": "doc/spec.rst",
diff -ruN -x __pycache__ a/model/ffs_model.py b/model/ffs_model.py
--- a/model/ffs_model.py	2026-12-22 13:11:02.620990521 +0000
+++ b/model/ffs_model.py	2026-12-22 13:11:02.635011207 +0000
@@ -268,6 +268,22 @@
     return [flat[i] | flat[i + 1] << 16 | flat[i + 2] << 32 | flat[i + 3] << 48 for i in range(0, POINTS, 4)]
 
 
+# Status word
+
+SOLVE_TIME_LIMIT = 0xFFFF
+
+
+def solve_time(last_target_cycle, last_phase_cycle):
+    """Status bits 15:0 after a frame, from the clk edges of its last target beat and its last phase beat."""
+    return min((last_phase_cycle - last_target_cycle) // 2, SOLVE_TIME_LIMIT)
+
+
+def status_word(busy=False, eig_valid=False, err_restart=False, err_no_eig=False, err_ring=False,
+                frame_count=0, solve_time=0):
+    return (int(busy) << 39 | int(eig_valid) << 38 | int(err_restart) << 37 | int(err_no_eig) << 36
+            | int(err_ring) << 35 | (frame_count & 0xFFFF) << 16 | (solve_time & 0xFFFF))
+
+
 # Test inputs
 
 def smooth_target(amplitude=0.4, seed=None):
diff -ruN -x __pycache__ a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-22 13:11:02.621364392 +0000
+++ b/model/test_model.py	2026-12-22 13:11:02.635106566 +0000
@@ -133,5 +133,29 @@
         self.assertEqual(stalls, [0])
 
 
+class StatusWord(unittest.TestCase):
+
+    def test_solve_time_rounds_down(self):
+        self.assertEqual(m.solve_time(1000, 1000), 0)
+        self.assertEqual(m.solve_time(1000, 1001), 0)
+        self.assertEqual(m.solve_time(1000, 1002), 1)
+        self.assertEqual(m.solve_time(1000, 1003), 1)
+        self.assertEqual(m.solve_time(5000, 89501), 0xA50A)
+
+    def test_solve_time_saturates(self):
+        self.assertEqual(m.solve_time(0, 131069), 0xFFFE)
+        self.assertEqual(m.solve_time(0, 131070), 0xFFFF)
+        self.assertEqual(m.solve_time(0, 131071), 0xFFFF)
+        self.assertEqual(m.solve_time(0, 131072), 0xFFFF)
+        self.assertEqual(m.solve_time(0, 263383), 0xFFFF)
+
+    def test_fields_in_place(self):
+        self.assertEqual(m.status_word(solve_time=0x1234), 0x1234)
+        self.assertEqual(m.status_word(frame_count=0x10001, solve_time=0xFFFF), 0x1FFFF)
+        self.assertEqual(m.status_word(busy=True, err_ring=True), 0x88_0000_0000)
+        word = m.status_word(True, True, True, True, True, 0xFFFF, 0xFFFF)
+        self.assertEqual(word, 0xF8_FFFF_FFFF)
+
+
 if __name__ == "__main__":
     unittest.main()
diff -ruN -x __pycache__ a/tb/langen_ffs_tb.sv b/tb/langen_ffs_tb.sv
--- a/tb/langen_ffs_tb.sv	2026-12-22 13:11:02.620922303 +0000
+++ b/tb/langen_ffs_tb.sv	2026-12-22 14:19:25.438684080 +0000
@@ -32,6 +32,12 @@
   localparam int SOLVE_START_MARGIN = 100;
   localparam int STATUS_REFRESH_CYCLES = 200;
 
+  // solve_time: half the cycles from the last target beat to the last phase beat
+  localparam longint SOLVE_TIME_MAX = 64'hFFFF;
+  localparam int RELEASE_AFTER_RING_EDGE = 5;
+  localparam int SNAPSHOT_EDGES_BEFORE = 2;
+  localparam int SNAPSHOT_EDGES_AFTER = 2;
+
   // Clocks
 
   real period_ns = 1.0;
@@ -286,8 +292,10 @@
   bit exp_err_ring = 1'b0;
   bit err_ring_unknown = 1'b0;
   int exp_frame_count = 0;
+  logic [15:0] exp_solve_time = '0;
   bit status_stale = 1'b0;
-  logic [19:0] core_status_last = '0;
+  logic [35:0] core_status_last = '0;
+  longint core_status_cycle = 0;
 
   // event counters for the tests
   int frames_stored = 0;
@@ -299,6 +307,8 @@
   int open_beats = 0;
   bit latest_solve_running = 1'b0;
   longint solve_cycles [$];
+  bit solve_time_due = 1'b0;
+  int solve_times_read = 0;
 
   // phase monitor state
   int out_beat = 0;
@@ -307,6 +317,7 @@
   logic [63:0] phs_data_held;
   logic phs_first_held;
   int partial_frames = 0;
+  longint last_output_cycle = 0;
 
   // reset tracking
   bit checks_on = 1'b0;
@@ -378,9 +389,11 @@
 
   int phs_low_pct = 0;
   bit phs_hold_low = 1'b0;
+  int phs_stop_beat = -1;
 
   always @(negedge clk)
-    phs_ready = !phs_hold_low && !(phs_low_pct != 0 && $urandom_range(99) < phs_low_pct);
+    phs_ready = !phs_hold_low && out_beat != phs_stop_beat &&
+                !(phs_low_pct != 0 && $urandom_range(99) < phs_low_pct);
 
   // Expected frames
 
@@ -451,12 +464,21 @@
     frame_close_cycle = cycle;
   endfunction
 
+  function automatic logic [15:0] solve_time_of(input longint cycles);
+    longint half;
+    half = cycles / 2;
+    return half > SOLVE_TIME_MAX ? 16'hFFFF : half[15:0];
+  endfunction
+
   function automatic void end_output();
     solve_t s;
     s = solves.pop_front();
     solve_cycles.push_back(cycle - s.stored);
-    $display("tb: output of case %s checked, %0d cycles from last target beat (cycle %0d)",
-             case_name[s.case_index], cycle - s.stored, cycle);
+    exp_solve_time = solve_time_of(cycle - s.stored);
+    solve_time_due = 1'b1;
+    last_output_cycle = cycle;
+    $display("tb: output of case %s checked, %0d cycles from last target beat, solve_time %0d (cycle %0d)",
+             case_name[s.case_index], cycle - s.stored, exp_solve_time, cycle);
     if (out_mismatches != 0)
       fail($sformatf("case %s: %0d phase beats differ from the model", case_name[s.case_index], out_mismatches));
     out_beat = 0;
@@ -602,11 +624,15 @@
 
       // A ring reset clears the ring's status copy. The core refreshes it with an
       // exchange once it sees the ring leave reset, or when its own status changes.
-      if ({solves.size() != 0, exp_eig_valid, exp_err_restart, exp_err_no_eig, exp_frame_count[15:0]} != core_status_last)
+      if ({solves.size() != 0, exp_eig_valid, exp_err_restart, exp_err_no_eig, exp_frame_count[15:0],
+           exp_solve_time} != core_status_last) begin
         status_stale = 1'b0;
+        core_status_cycle = cycle;
+      end
       if (ring_released_cycles >= STATUS_REFRESH_CYCLES)
         status_stale = 1'b0;
-      core_status_last = {solves.size() != 0, exp_eig_valid, exp_err_restart, exp_err_no_eig, exp_frame_count[15:0]};
+      core_status_last = {solves.size() != 0, exp_eig_valid, exp_err_restart, exp_err_no_eig, exp_frame_count[15:0],
+                          exp_solve_time};
 
       latest_solve_running = solves.size() != 0 && solves[solves.size() - 1].start >= 0 &&
                              cycle >= solves[solves.size() - 1].start + SOLVE_START_MARGIN;
@@ -648,6 +674,10 @@
     exp_err_restart = 1'b0;
     exp_err_no_eig = 1'b0;
     exp_frame_count = 0;
+    exp_solve_time = '0;
+    if (solve_time_due)
+      fail("bench: core reset before the status read after the last phase frame");
+    solve_time_due = 1'b0;
     #(period_ns * 0.1);
     if (tgt_ready !== 1'b0 || phs_valid !== 1'b0 || phs_first !== 1'b0)
       fail("tgt_ready, phs_valid or phs_first did not fall with rst_n");
@@ -659,6 +689,9 @@
   endtask
 
   task automatic ring_reset_assert(input bit out_high);
+    ring_reset_waiting = 1'b1;
+    while (solve_time_reading)
+      @(negedge ring_clk);
     @(negedge ring_clk);
     #2.25;
     if (out_high && ring_out !== 1'b1)
@@ -672,6 +705,7 @@
     exp_err_ring = 1'b0;
     err_ring_unknown = 1'b0;
     status_stale = 1'b1;
+    ring_reset_waiting = 1'b0;
     #0.1;
     if (ring_out !== 1'b0)
       fail("ring_out did not fall with rst_ring_n");
@@ -704,6 +738,9 @@
   // Register ring
 
   bit ring_busy = 1'b0;
+  bit solve_time_reading = 1'b0;
+  bit ring_reset_waiting = 1'b0;
+  bit snapshot_running = 1'b0;
 
   // Set by a test while a stored frame waits behind an output and the core
   // status holds still. No exchange can then complete before that frame's
@@ -791,21 +828,62 @@
     expected[36] = exp_err_no_eig;
     expected[35] = exp_err_ring;
     expected[31:16] = exp_frame_count[15:0];
+    expected[15:0] = exp_solve_time;
     care = '1;
     care[35] = !err_ring_unknown;
     if (status_stale) begin
       care[39:36] = '0;
       care[31:16] = '0;
+      care[15:0] = '0;
     end
     ring_access(ring_cfg, status);
     if (status_stale)
       $display("tb: no exchange since the ring reset, so only err_ring is checked");
-    $display("tb: status %s: busy %b eig_valid %b err_restart %b err_no_eig %b err_ring %b frame_count %0d",
-             where, status[39], status[38], status[37], status[36], status[35], status[31:16]);
+    $display("tb: status %s: busy %b eig_valid %b err_restart %b err_no_eig %b err_ring %b frame_count %0d solve_time %0d",
+             where, status[39], status[38], status[37], status[36], status[35], status[31:16], status[15:0]);
     if ((status & care) !== (expected & care))
       fail($sformatf("status %s is %h, expected %h", where, status, expected));
   endtask
 
+  // Every phase frame's solve_time, read over the ring once the ring's copy has
+  // caught up. The reader takes the ring between test steps and writes the
+  // ring's own word back, so it never changes the fields.
+  function automatic bit status_fresh();
+    return rst_n && core_since_release > STATUS_REFRESH_CYCLES && !status_stale &&
+           cycle - core_status_cycle >= STATUS_REFRESH_CYCLES;
+  endfunction
+
+  task automatic read_solve_time();
+    logic seen [81];
+    logic [39:0] word;
+    logic [15:0] count;
+    logic [15:0] solve_time;
+    bit cut;
+    solve_time_reading = 1'b1;
+    count = exp_frame_count[15:0];
+    solve_time = exp_solve_time;
+    ring_frame(RING_BITS, {40'd0, ring_cfg}, seen, cut);
+    for (int k = 0; k < RING_BITS; k++)
+      word[RING_BITS - 1 - k] = seen[k];
+    if (!cut) begin
+      solve_time_due = 1'b0;
+      solve_times_read++;
+      if (word[31:16] !== count || word[15:0] !== solve_time)
+        fail($sformatf("after phase frame %0d the ring reads frame_count %0d solve_time %0d, expected %0d and %0d",
+                       count, word[31:16], word[15:0], count, solve_time));
+    end
+    solve_time_reading = 1'b0;
+  endtask
+
+  always @(negedge ring_clk)
+    if (solve_time_due && !ring_busy && !ring_reset_waiting && !snapshot_running && status_fresh())
+      read_solve_time();
+
+  task automatic wait_solve_time_read();
+    while (solve_time_due || solve_time_reading)
+      @(negedge clk);
+  endtask
+
   // Test steps
 
   task automatic wait_cycles(input int count);
@@ -832,6 +910,45 @@
       @(negedge clk);
   endtask
 
+  task automatic wait_frames_stored(input int count);
+    while (frames_stored < count)
+      @(negedge clk);
+  endtask
+
+  // Last phase beat held
+
+  task automatic wait_last_beat_held();
+    do begin
+      @(posedge clk);
+      #(period_ns * 0.25);
+    end while (!(phs_stop_beat == BEATS - 1 && out_beat == BEATS - 1 && phs_valid === 1'b1));
+  endtask
+
+  // The held beat moves on the clk edge that makes cycle equal end_cycle.
+  task automatic release_last_beat(input longint end_cycle);
+    int done_before;
+    done_before = outputs_done;
+    @(posedge clk);
+    #(period_ns * 0.25);
+    if (cycle > end_cycle - 1)
+      fail($sformatf("bench: last phase beat still held at cycle %0d, release was due for %0d", cycle, end_cycle));
+    while (cycle < end_cycle - 1) begin
+      @(posedge clk);
+      #(period_ns * 0.25);
+    end
+    phs_stop_beat = -1;
+    @(posedge clk);
+    #(period_ns * 0.25);
+    if (outputs_done != done_before + 1 || last_output_cycle != end_cycle)
+      fail($sformatf("bench: the held phase beat did not move at cycle %0d", end_cycle));
+  endtask
+
+  task automatic release_after_ring_edge(input int clk_edges);
+    @(posedge ring_clk);
+    #0.05;
+    release_last_beat(cycle + clk_edges);
+  endtask
+
   task automatic load_grid(input string name);
     int g;
     int grids_before;
@@ -855,6 +972,11 @@
 
   task automatic finish_run();
     wait_cycles(SETTLE_CYCLES);
+    for (int i = 0; i < 2000 && (solve_time_due || solve_time_reading); i++)
+      @(negedge clk);
+    if (solve_time_due)
+      fail("the status was never read after the last phase frame");
+    $display("tb: solve_time read after %0d of %0d phase frames", solve_times_read, outputs_done);
     if (solves.size() != 0)
       fail($sformatf("%0d solves never sent their phase frames", solves.size()));
     if (tgt_pending != 0)
@@ -1317,6 +1439,299 @@
     check_status("after the second grid's solve");
   endtask
 
+  // solve_time over the ring: frames queued behind an output and behind a
+  // solve, eigenvalue and dropped frames inside and after a solve, snapshots
+  // around the change, a core reset between the two beats, a ring reset and
+  // saturation
+  task automatic run_solve_time();
+    int steps1_case;
+    int rewrite_case;
+    int g;
+    logic [15:0] kept;
+    steps1_case = find_case("steps1");
+    rewrite_case = find_case("rewrite");
+    g = find_grid("eig");
+    watchdog_cycles = 1500000;
+    reset_all();
+    load_grid("eig");
+    use_case(steps1_case);
+
+    // the second frame stored while the first one's output stalls, the third
+    // while the second solves
+    push_frame(steps1_case);
+    wait_frames_stored(1);
+    while (out_beat < 500)
+      @(negedge clk);
+    phs_hold_low = 1'b1;
+    push_frame(rewrite_case);
+    wait_frames_stored(2);
+    wait_cycles(3000);
+    if (outputs_done != 0)
+      fail("bench: the first phase frame ended before the second frame was stored");
+    phs_hold_low = 1'b0;
+    wait_outputs(1);
+    push_frame(steps1_case);
+    wait_frames_stored(3);
+    if (outputs_done != 1)
+      fail("bench: the third frame was not stored during the second solve");
+    wait_outputs(3);
+    wait_solve_time_read();
+
+    // an eigenvalue frame ends between the two beats
+    push_frame(rewrite_case);
+    wait_frames_stored(4);
+    wait_solve_running();
+    phs_stop_beat = BEATS - 1;
+    ring_write(grid_config());
+    push_frame(SRC_GRID + g);
+    wait_tgt_sent();
+    wait_last_beat_held();
+    while (grids_stored != 2)
+      @(negedge clk);
+    use_case(steps1_case);
+    release_last_beat(cycle + 50);
+    wait_solve_time_read();
+
+    // a restarted grid and a dropped frame end between the two beats
+    push_frame(steps1_case);
+    wait_frames_stored(5);
+    wait_solve_running();
+    phs_stop_beat = BEATS - 1;
+    ring_write(grid_config());
+    push_beats(SRC_GRID + g, 0, 300, 1'b1);
+    wait_open_beats(50);
+    use_case(steps1_case);
+    wait_tgt_sent();
+    push_frame(steps1_case);
+    wait_tgt_sent();
+    wait_last_beat_held();
+    while (frames_dropped != 1)
+      @(negedge clk);
+    release_last_beat(cycle + 50);
+    wait_solve_time_read();
+
+    // and the same after the frame, with no solve
+    kept = exp_solve_time;
+    push_frame(rewrite_case);
+    wait_tgt_sent();
+    wait_cycles(SETTLE_CYCLES);
+    check_status("after a dropped frame");
+    load_grid("eig");
+    use_case(steps1_case);
+    wait_cycles(SETTLE_CYCLES);
+    check_status("after an eigenvalue frame");
+
+    // a grid over a valid one: eig_valid falls as its first words are
+    // written, just after the exchange of its fetch
+    ring_write(grid_config());
+    push_frame(SRC_GRID + g);
+    wait_open_beats(600);
+    check_status("in an eigenvalue frame over a valid one");
+    while (grids_stored != 4)
+      @(negedge clk);
+    use_case(steps1_case);
+    if (frames_dropped != 2 || exp_solve_time != kept)
+      fail("bench: the dropped frame was not seen");
+
+    snapshot_sweep(steps1_case);
+    busy_sweep(steps1_case);
+    store_sweep(steps1_case);
+
+    // core reset between the two beats, then the next frame counts afresh
+    push_frame(rewrite_case);
+    wait_frames_stored(frames_stored + 1);
+    wait_solve_running();
+    wait_cycles(5000);
+    core_reset_assert();
+    wait_cycles(20);
+    core_reset_release();
+    wait_cycles(SETTLE_CYCLES);
+    check_status("after a core reset in the solve");
+    load_grid("eig");
+    use_case(steps1_case);
+    push_frame(steps1_case);
+    wait_outputs(outputs_done + 1);
+    wait_solve_time_read();
+
+    // a ring reset alone, and the value comes back with the next exchange
+    ring_reset_assert(1'b0);
+    wait_cycles(50);
+    ring_reset_release();
+    wait_cycles(SETTLE_CYCLES);
+    check_status("after a ring reset");
+
+    saturation_frames(steps1_case);
+  endtask
+
+  // Status snapshots at ring edges around the one that first loads the new
+  // status. Each frame's last beat moves at the same place in the ring clock,
+  // so each frame moves the status at the same ring edge. The first frame
+  // finds that edge from busy on ring_out, and the others read the whole word
+  // one edge apart around it: each must carry frame_count and solve_time of
+  // one side, and the reads must see the change.
+  task automatic snapshot_sweep(input int c);
+    int change_edge;
+    int first_edge;
+    int last_edge;
+    int old_count;
+    logic [15:0] old_time;
+    logic seen [81];
+    logic [39:0] word;
+    bit cut;
+    int side [$];
+    bit bracketed;
+
+    push_frame(c);
+    phs_stop_beat = BEATS - 1;
+    wait_last_beat_held();
+    wait_solve_time_read();
+    while (ring_busy)
+      @(negedge ring_clk);
+    if (ring_out !== 1'b1)
+      fail("busy does not show on ring_out while the last phase beat waits");
+    snapshot_running = 1'b1;
+    release_after_ring_edge(RELEASE_AFTER_RING_EDGE);
+    change_edge = 0;
+    do begin
+      @(posedge ring_clk);
+      #0.5;
+      change_edge++;
+    end while (ring_out === 1'b1 && change_edge < 100);
+    if (ring_out !== 1'b0)
+      fail("busy still shows on ring_out 100 ring edges after the last phase frame");
+    $display("tb: the status changes on ring edge %0d after the last phase beat", change_edge);
+    snapshot_running = 1'b0;
+    wait_solve_time_read();
+
+    first_edge = change_edge > SNAPSHOT_EDGES_BEFORE ? change_edge - SNAPSHOT_EDGES_BEFORE : 1;
+    last_edge = change_edge + SNAPSHOT_EDGES_AFTER;
+    for (int edge_count = first_edge; edge_count <= last_edge; edge_count++) begin
+      push_frame(c);
+      phs_stop_beat = BEATS - 1;
+      wait_last_beat_held();
+      wait_solve_time_read();
+      while (ring_busy)
+        @(negedge ring_clk);
+      old_count = exp_frame_count;
+      old_time = exp_solve_time;
+      snapshot_running = 1'b1;
+
+      // a different length for each frame, so the two solve_time values differ
+      repeat (3 * (edge_count - first_edge) + 1) @(posedge ring_clk);
+      release_after_ring_edge(RELEASE_AFTER_RING_EDGE);
+      if (exp_solve_time == old_time)
+        fail("bench: two frames in a row with one solve_time");
+      repeat (edge_count) @(posedge ring_clk);
+      #0.05;
+      ring_frame(RING_BITS, {40'd0, ring_cfg}, seen, cut);
+      snapshot_running = 1'b0;
+      for (int k = 0; k < RING_BITS; k++)
+        word[RING_BITS - 1 - k] = seen[k];
+      $display("tb: snapshot at ring edge %0d: frame_count %0d solve_time %0d", edge_count, word[31:16], word[15:0]);
+      if (cut)
+        fail("bench: a snapshot read was cut");
+      else if (word[31:16] == old_count[15:0] && word[15:0] == old_time)
+        side.push_back(0);
+      else if (word[31:16] == exp_frame_count[15:0] && word[15:0] == exp_solve_time)
+        side.push_back(1);
+      else
+        fail($sformatf("snapshot at ring edge %0d reads frame_count %0d with solve_time %0d: frame %0d has %0d, frame %0d has %0d",
+                       edge_count, word[31:16], word[15:0], old_count, old_time, exp_frame_count, exp_solve_time));
+      wait_solve_time_read();
+    end
+
+    bracketed = 1'b0;
+    for (int i = 1; i < side.size(); i++) begin
+      if (side[i - 1] == 1 && side[i] == 0)
+        fail("a later snapshot went back to the frame before");
+      if (side[i - 1] == 0 && side[i] == 1)
+        bracketed = 1'b1;
+    end
+    if (!bracketed)
+      fail($sformatf("bench: snapshots at ring edges %0d to %0d never saw the status change", first_edge, last_edge));
+  endtask
+
+  // busy falls with a frame's last phase beat and rises again when the next
+  // frame, waiting on its last target beat, is stored some cycles later. The
+  // exchange that carries the output's end is still running for the shorter
+  // gaps, and the ring must show busy during the next solve for every gap.
+  task automatic busy_sweep(input int c);
+    localparam int GAP_STEP = 10;
+    localparam int GAP_LAST = 150;
+    push_frame(c);
+    phs_stop_beat = BEATS - 1;
+    for (int gap = 0; gap <= GAP_LAST; gap += GAP_STEP) begin
+      push_beats(c, 0, BEATS - 1, 1'b1);
+      wait_last_beat_held();
+      wait_tgt_sent();
+      wait_solve_time_read();
+      release_last_beat(cycle + 2);
+      repeat (gap) @(negedge clk);
+      push_beats(c, BEATS - 1, 1, 1'b0);
+      wait_frames_stored(frames_stored + 1);
+      phs_stop_beat = BEATS - 1;
+      wait_cycles(SETTLE_CYCLES);
+      check_status($sformatf("in the solve of a frame stored %0d cycles after the last phase beat", gap));
+    end
+    phs_stop_beat = -1;
+    wait_outputs(outputs_done + 1);
+    wait_solve_time_read();
+  endtask
+
+  // The next frame's last target beat moves a few edges before the last phase
+  // beat, so that the frame is stored one edge before, on or after the edge
+  // that ends the count of the frame in front.
+  task automatic store_sweep(input int c);
+    longint stored;
+    push_frame(c);
+    phs_stop_beat = BEATS - 1;
+    for (int lead = 17; lead <= 19; lead++) begin
+      push_beats(c, 0, BEATS - 1, 1'b1);
+      wait_last_beat_held();
+      wait_tgt_sent();
+      wait_solve_time_read();
+      push_beats(c, BEATS - 1, 1, 1'b0);
+      wait_frames_stored(frames_stored + 1);
+      stored = solves[solves.size() - 1].stored;
+      release_last_beat(stored + lead);
+      phs_stop_beat = BEATS - 1;
+    end
+    phs_stop_beat = -1;
+    wait_outputs(outputs_done + 1);
+    wait_solve_time_read();
+  endtask
+
+  // Saturation at 0xFFFF, and rounding just below it. Each frame's last beat
+  // is held until the count reaches the given length.
+  task automatic saturation_frames(input int c);
+    longint lengths [] = '{131072, 131069, 131070, 131071};
+    int stored_before;
+    int done_before;
+    stored_before = frames_stored;
+    done_before = outputs_done;
+    use_case(c);
+    foreach (lengths[i]) begin
+      push_frame(c);
+      phs_stop_beat = BEATS - 1;
+      wait_frames_stored(stored_before + i + 1);
+      wait_last_beat_held();
+      release_last_beat(solves[0].stored + lengths[i]);
+      wait_solve_time_read();
+    end
+
+    // a frame that saturates while it waits behind a held output
+    push_frame(c);
+    phs_stop_beat = BEATS - 1;
+    wait_frames_stored(stored_before + lengths.size() + 1);
+    wait_last_beat_held();
+    push_frame(c);
+    wait_frames_stored(stored_before + lengths.size() + 2);
+    release_last_beat(solves[1].stored + lengths[0]);
+    wait_outputs(done_before + lengths.size() + 2);
+    wait_cycles(SETTLE_CYCLES);
+    check_status("after the saturated frames");
+  endtask
+
   // Run selection
 
   initial begin
@@ -1336,6 +1751,7 @@
       "rewrite": run_rewrite();
       "eig_reload": run_eig_reload();
       "solve_copy": run_solve_copy();
+      "solve_time": run_solve_time();
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
diff -ruN -x __pycache__ a/tests/cases/solve_time_drop_end.sed b/tests/cases/solve_time_drop_end.sed
--- a/tests/cases/solve_time_drop_end.sed	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/solve_time_drop_end.sed	2026-12-22 14:19:12.974926259 +0000
@@ -0,0 +1,4 @@
+# expect langen_ffs_tb +test=solve_time: after phase frame
+# For rtl/ffs_seq.sv after eco/rtl.patch: a dropped frame ends the count as an output frame would
+/u_solve_timer (/,/);/s/(state)/(err_no_eig_set ? SOLVE_P6 : state)/
+/u_solve_timer (/,/);/s/(phase_done)/(phase_done | err_no_eig_set)/
diff -ruN -x __pycache__ a/tests/cases/solve_time_eig_start.sed b/tests/cases/solve_time_eig_start.sed
--- a/tests/cases/solve_time_eig_start.sed	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/solve_time_eig_start.sed	2026-12-22 14:19:12.975462996 +0000
@@ -0,0 +1,11 @@
+# expect langen_ffs_tb +test=solve_time: after phase frame
+# expect langen_ffs_tb +test=workload: after phase frame
+# expect langen_ffs_tb +test=stalls: after phase frame
+# For rtl/ffs_seq.sv after eco/rtl.patch: the end of an eigenvalue frame restarts the count
+/^  ffs_solve_timer #($/i\
+  logic eig_valid_before;\
+\
+  always_ff @(posedge clk)\
+    eig_valid_before <= eig_valid;\
+
+/u_solve_timer (/,/);/s/(frame_stored)/(frame_stored | (eig_valid \& ~eig_valid_before))/
diff -ruN -x __pycache__ a/tests/cases/solve_time_late.sed b/tests/cases/solve_time_late.sed
--- a/tests/cases/solve_time_late.sed	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/solve_time_late.sed	2026-12-22 14:19:12.975874668 +0000
@@ -0,0 +1,10 @@
+# expect langen_ffs_tb +test=solve_time: after phase frame
+# expect control_tb: solve_time
+# For rtl/ffs_seq.sv after eco/rtl.patch: solve_time moves one clk cycle after frame_count
+/^  ffs_solve_timer #($/i\
+  logic [15:0] solve_time_early;\
+\
+  always_ff @(posedge clk)\
+    solve_time <= solve_time_early;\
+
+/u_solve_timer (/,/);/s/\.solve_time     (solve_time)/.solve_time     (solve_time_early)/
diff -ruN -x __pycache__ a/tests/cases/solve_time_long.sed b/tests/cases/solve_time_long.sed
--- a/tests/cases/solve_time_long.sed	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/solve_time_long.sed	2026-12-22 16:00:05.422679059 +0000
@@ -0,0 +1,4 @@
+# expect langen_ffs_tb +test=solve_time: after phase frame
+# expect langen_ffs_tb +test=workload: status during the last solve
+# For rtl/ffs_seq.sv after eco/rtl.patch: the count starts one clk cycle before the last target beat
+s/^    \.STATE_P6 (SOLVE_P6)$/    .STORE_CYCLES (20),\n&/
diff -ruN -x __pycache__ a/tests/cases/solve_time_no_reset.sed b/tests/cases/solve_time_no_reset.sed
--- a/tests/cases/solve_time_no_reset.sed	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/solve_time_no_reset.sed	2026-12-22 14:19:12.976562819 +0000
@@ -0,0 +1,4 @@
+# expect langen_ffs_tb +test=solve_time: status after a core reset in the solve
+# expect control_tb: solve_time
+# For rtl/ffs_seq.sv after eco/rtl.patch: the timer never sees the core reset
+/u_solve_timer (/,/);/s/(rst_n)/(1'b1)/
diff -ruN -x __pycache__ a/tests/cases/solve_time_ring_reset.sed b/tests/cases/solve_time_ring_reset.sed
--- a/tests/cases/solve_time_ring_reset.sed	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/solve_time_ring_reset.sed	2026-12-22 14:19:12.976876016 +0000
@@ -0,0 +1,4 @@
+# expect langen_ffs_tb +test=solve_time: status after a ring reset
+# expect control_tb: solve_time
+# For rtl/ffs_seq.sv after eco/rtl.patch: a ring reset alone also clears the count
+/u_solve_timer (/,/);/s/(rst_n)/(rst_n \& ring_up)/
diff -ruN -x __pycache__ a/tests/cases/solve_time_same_edge.sed b/tests/cases/solve_time_same_edge.sed
--- a/tests/cases/solve_time_same_edge.sed	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/solve_time_same_edge.sed	2026-12-22 14:19:12.977584204 +0000
@@ -0,0 +1,4 @@
+# expect langen_ffs_tb +test=solve_time: after phase frame
+# expect solve_timer_tb: solve_time
+# For rtl/ffs_solve_timer.sv after eco/rtl.patch: a frame stored on the finish edge of the one before is not timed
+s/cur_run <= next_run | frame_stored;/cur_run <= next_run;/
diff -ruN -x __pycache__ a/tests/cases/solve_time_split.sed b/tests/cases/solve_time_split.sed
--- a/tests/cases/solve_time_split.sed	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/solve_time_split.sed	2026-12-22 14:19:12.977169997 +0000
@@ -0,0 +1,11 @@
+# expect langen_ffs_tb +test=solve_time: snapshot at ring edge
+# For rtl/ffs_seq.sv after eco/rtl.patch: solve_time moves one clk cycle after frame_count and reaches the ring in a second exchange
+/^  ffs_solve_timer #($/i\
+  logic [15:0] solve_time_early;\
+\
+  always_ff @(posedge clk)\
+    solve_time <= solve_time_early;\
+
+/u_solve_timer (/,/);/s/\.solve_time     (solve_time)/.solve_time     (solve_time_early)/
+s/^\(  assign status_changed = {busy, eig_valid, err_restart, err_no_eig, frame_count\)} !=$/\1, solve_time} !=/
+s/^\(                           status_frame_count\)};$/\1, status_solve_time};/
diff -ruN -x __pycache__ a/tests/cases/solve_time_wrap.sed b/tests/cases/solve_time_wrap.sed
--- a/tests/cases/solve_time_wrap.sed	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/solve_time_wrap.sed	2026-12-22 14:19:12.977511347 +0000
@@ -0,0 +1,5 @@
+# expect langen_ffs_tb +test=solve_time: after phase frame
+# expect langen_ffs_tb +test=config: after phase frame
+# expect solve_timer_tb: solve_time
+# For rtl/ffs_solve_timer.sv after eco/rtl.patch: the cycle counts wrap instead of stopping at all ones
+s/(\(cur\|next\)_cycles == CYCLES_MAX) ? CYCLES_MAX : //
diff -ruN -x __pycache__ a/tests/units/control_tb.sv b/tests/units/control_tb.sv
--- a/tests/units/control_tb.sv	2026-12-22 13:11:02.622334551 +0000
+++ b/tests/units/control_tb.sv	2026-12-22 14:16:53.014425030 +0000
@@ -64,6 +64,7 @@
   logic        status_err_restart;
   logic        status_err_no_eig;
   logic [15:0] status_frame_count;
+  logic [15:0] status_solve_time;
   logic        ring_shift_out;
 
   ffs_reset_sync u_rst_core (.clk(clk), .rst_in_n(rst_n), .rst_out_n(core_rst_n));
@@ -87,7 +88,8 @@
     .status_eig_valid   (status_eig_valid),
     .status_err_restart (status_err_restart),
     .status_err_no_eig  (status_err_no_eig),
-    .status_frame_count (status_frame_count)
+    .status_frame_count (status_frame_count),
+    .status_solve_time  (status_solve_time)
   );
 
   ffs_seq u_seq (
@@ -147,7 +149,8 @@
     .status_eig_valid   (status_eig_valid),
     .status_err_restart (status_err_restart),
     .status_err_no_eig  (status_err_no_eig),
-    .status_frame_count (status_frame_count)
+    .status_frame_count (status_frame_count),
+    .status_solve_time  (status_solve_time)
   );
 
   int errors = 0;
@@ -228,6 +231,36 @@
     end
   end
 
+  // Solve time, from the bench's own count. frame_stored comes
+  // STORE_CYCLES edges after the last target beat, and the finish one edge
+  // after the last phase beat.
+  localparam int STORE_CYCLES = 19;
+  longint clk_edges = 0;
+  longint stored_edge = 0;
+  logic [15:0] count_seen = '0;
+  logic [15:0] solve_time_want = '0;
+
+  always @(posedge clk) begin
+    clk_edges++;
+    if (frame_stored)
+      stored_edge = clk_edges;
+  end
+
+  always @(negedge clk) begin
+    if (core_rst_n !== 1'b1) begin
+      count_seen = '0;
+      solve_time_want = '0;
+    end else begin
+      if (u_seq.frame_count != count_seen) begin
+        count_seen = u_seq.frame_count;
+        solve_time_want = 16'((clk_edges - 1 - (stored_edge - STORE_CYCLES)) / 2);
+      end
+      if (u_seq.solve_time !== solve_time_want)
+        fail($sformatf("solve_time %0d with frame_count %0d, expected %0d", u_seq.solve_time,
+                       u_seq.frame_count, solve_time_want));
+    end
+  end
+
   // Ring host: shift a word in with the given number of edges, return the status read
   task automatic ring_frame(input logic [39:0] word, input int edges, output logic [39:0] status);
     @(negedge ring_clk);
@@ -307,6 +340,7 @@
   initial begin
     logic [39:0] status;
     logic eig_load;
+    logic [15:0] solve_time_kept;
     rst_n = 1'b0;
     rst_ring_n = 1'b0;
     ring_sel = 1'b0;
@@ -365,6 +399,9 @@
     wait_ns(300);
     ring_frame(config_word(4'd3, 1'b0, 16'h0080, 16'h0100), 40, status);
     if (status[31:16] !== 16'd2 || status[39] !== 1'b0) fail($sformatf("status %h after two solves", status));
+    if (status[15:0] !== solve_time_want || solve_time_want == 16'd0)
+      fail($sformatf("status %h after two solves, solve_time %0d expected", status, solve_time_want));
+    solve_time_kept = solve_time_want;
 
     // A ring reset alone restores the defaults and keeps the core's status
     rst_ring_n = 1'b0;
@@ -376,7 +413,8 @@
     fetch(eig_load);
     if (u_seq.cfg_steps !== 4'd4 || u_seq.cfg_disp_scale !== 16'h2000) fail("ring reset kept the configuration");
     ring_frame(config_word(4'd5, 1'b0, 16'h0777, 16'h0100), 40, status);
-    if (status[35] !== 1'b0 || status[31:16] !== 16'd2) fail($sformatf("status %h after ring reset", status));
+    if (status[35] !== 1'b0 || status[31:16] !== 16'd2 || status[15:0] !== solve_time_kept)
+      fail($sformatf("status %h after ring reset", status));
 
     // A core reset alone fetches the ring's configuration when it ends
     rst_n = 1'b0;
@@ -386,7 +424,7 @@
     wait_ns(400);
     if (u_seq.cfg_steps !== 4'd5 || u_seq.cfg_disp_scale !== 16'h0777) fail("core reset did not refetch");
     ring_frame(config_word(4'd5, 1'b0, 16'h0777, 16'h0100), 40, status);
-    if (status[39:36] !== 4'b0000 || status[31:16] !== 16'd0) fail($sformatf("status %h after core reset", status));
+    if (status[39:36] !== 4'b0000 || status[31:0] !== 32'd0) fail($sformatf("status %h after core reset", status));
 
     // Either reset cutting an exchange: the frame still gets its configuration
     for (int trial = 0; trial < 40; trial++) begin
diff -ruN -x __pycache__ a/tests/units/run_solve_time_cases.sh b/tests/units/run_solve_time_cases.sh
--- a/tests/units/run_solve_time_cases.sh	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/units/run_solve_time_cases.sh	2026-12-22 14:19:12.856940398 +0000
@@ -0,0 +1,155 @@
+#!/bin/bash
+# Bad inputs for the solve-time checks: each tests/cases/solve_time_*.sed
+# spoils one RTL file of a copy, and every bench run named on its expect
+# lines must then fail with that message. Exits non-zero on any other outcome.
+set -u
+cd "$(dirname "$0")/../.."
+out=build/top/cases
+rm -rf "$out"
+mkdir -p "$out"
+passed=0
+failed=0
+
+# Three builds side by side, two threads each
+jobs=3
+verilate="verilator --binary --timing --no-assert -Wno-fatal -Wno-lint -Wno-style -j 2"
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
+bench_files() {
+  local rtl=$1
+  case $2 in
+    langen_ffs_tb)
+      echo "$rtl/ffs_pkg.sv $(ls $rtl/*.sv | grep -v ffs_pkg.sv)" \
+           "tb/fakeram_256x128.sv tb/cells/ICGx1_ASAP7_75t_R.sv tb/langen_ffs_tb.sv" ;;
+    control_tb)
+      echo "$rtl/ffs_pkg.sv $rtl/ffs_sync.sv $rtl/ffs_reset_sync.sv $rtl/ffs_ring.sv $rtl/ffs_seq.sv" \
+           "$rtl/ffs_solve_timer.sv tests/units/control_tb.sv" ;;
+    solve_timer_tb)
+      echo "$rtl/ffs_solve_timer.sv tests/units/solve_timer_tb.sv" ;;
+    *)
+      return 1 ;;
+  esac
+}
+
+# Expect lines: "# expect BENCH [PLUSARGS]: MESSAGE"
+expects() {
+  sed -n 's/^# expect \([^:]*\): \(.*\)$/\1|\2/p' "$1"
+}
+
+# Build the benches that a folder's cases name, then run each expect line.
+# A run's log gets the name of its line number.
+build_and_run() {
+  local dir=$1
+  local case_file=$2
+  local bench
+  local line
+  local number=0
+  for bench in $(expects "$case_file" | cut -d'|' -f1 | cut -d' ' -f1 | sort -u); do
+    files=$(bench_files "$dir/rtl" "$bench") || { echo "unknown bench $bench" > "$dir/$bench.build.log"; continue; }
+    $verilate --top-module "$bench" -Mdir "$dir/$bench" -o "$bench" $files > "$dir/$bench.build.log" 2>&1
+  done
+  while IFS= read -r line; do
+    number=$((number + 1))
+    local target=${line%%|*}
+    bench=${target%% *}
+    local args=""
+    [ "$target" != "$bench" ] && args=${target#* }
+    if [ -x "$dir/$bench/$bench" ]; then
+      timeout 900 "$dir/$bench/$bench" $args +period_ns=1.0 > "$dir/run$number.log" 2>&1
+    else
+      echo "no binary for $bench" > "$dir/run$number.log"
+    fi
+  done < <(expects "$case_file")
+}
+
+# A run passes when its bench prints its own pass line
+run_passed() {
+  grep -qE "^BENCH PASS$|UNIT PASS" "$1" && ! grep -qE "BENCH FAIL|UNIT FAIL|%Error" "$1"
+}
+
+cases=$(ls tests/cases/solve_time_*.sed 2>/dev/null)
+if [ -z "$cases" ]; then
+  result "solve-time cases found" 1
+  echo "$passed passed, $failed failed"
+  exit 1
+fi
+
+# Every run once on the unspoilt RTL, which must pass. The expect lines of
+# all cases, without their messages, make the clean list.
+mkdir -p "$out/clean"
+cp -r rtl "$out/clean/rtl"
+for case_file in $cases; do
+  expects "$case_file" | cut -d'|' -f1
+done | sort -u | sed 's/^\(.*\)$/# expect \1: clean/' > "$out/clean/expect.sed"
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
+    if ! run_passed "$log" && grep -E "BENCH FAIL|ERROR" "$log" | grep -qF "${line#*|}"; then
+      status=0
+    fi
+    result "$name: ${line%%|*} fails with '${line#*|}'" $status
+  done < <(expects "$case_file")
+done
+
+echo "$passed passed, $failed failed"
+[ "$failed" = 0 ]
diff -ruN -x __pycache__ a/tests/units/run_top.sh b/tests/units/run_top.sh
--- a/tests/units/run_top.sh	2026-12-22 13:11:02.622569232 +0000
+++ b/tests/units/run_top.sh	2026-12-22 13:41:53.258399643 +0000
@@ -44,7 +44,7 @@
 
 # Lint of the whole top with every warning. Warnings in the units' own files
 # and the package are left to their owners; any in the files below fail.
-own="ffs_sync ffs_reset_sync ffs_clock_gate ffs_sram ffs_bank ffs_log ffs_ingest ffs_ring ffs_seq langen_ffs"
+own="ffs_sync ffs_reset_sync ffs_clock_gate ffs_sram ffs_bank ffs_log ffs_ingest ffs_ring ffs_seq ffs_solve_timer langen_ffs"
 # Verilator exits 1 when it only warns; any other failure, or no run, fails here.
 lint_status=0
 verilator --lint-only -Wall --top-module langen_ffs $rtl_files $sim_models > "$out/lint_wall.log" 2>&1 || lint_status=$?
@@ -75,9 +75,12 @@
 done
 
 build control control_tb $pkg rtl/ffs_sync.sv rtl/ffs_reset_sync.sv rtl/ffs_ring.sv rtl/ffs_seq.sv \
-  tests/units/control_tb.sv
+  rtl/ffs_solve_timer.sv tests/units/control_tb.sv
 run_bench control_tb "$out/control/control_tb"
 
+build solve_timer solve_timer_tb rtl/ffs_solve_timer.sv tests/units/solve_timer_tb.sv
+run_bench solve_timer_tb "$out/solve_timer/solve_timer_tb"
+
 # Whole top: the smoke test on the smooth case, and the four-state reset check
 build smoke smoke_tb $rtl_files $sim_models tests/units/smoke_tb.sv
 run_bench smoke_tb "$out/smoke/smoke_tb" +case=smooth
diff -ruN -x __pycache__ a/tests/units/solve_timer_tb.sv b/tests/units/solve_timer_tb.sv
--- a/tests/units/solve_timer_tb.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/units/solve_timer_tb.sv	2026-12-22 14:15:34.213096803 +0000
@@ -0,0 +1,207 @@
+// Unit bench of the solve timer, against a count of its own: single, queued
+// and held-off frames, a store in the finish cycle, both timers saturated and
+// a reset in the middle of a count.
+`timescale 1ns/1ps
+module solve_timer_tb;
+
+  localparam int STORE_CYCLES = 19;
+  localparam logic [2:0] STATE_P6 = 3'd6;
+  localparam logic [2:0] STATE_P5 = 3'd5;
+  localparam longint SOLVE_TIME_MAX = 64'hFFFF;
+
+  logic clk = 1'b0;
+  logic rst_n = 1'b0;
+  logic frame_stored = 1'b0;
+  logic [2:0] solve_state = STATE_P5;
+  logic phase_done = 1'b0;
+  logic warp_start = 1'b0;
+  logic resample_start = 1'b0;
+  logic xform_start = 1'b0;
+  logic phase_start = 1'b0;
+  logic [15:0] solve_time;
+
+  always #0.5 clk = ~clk;
+
+  ffs_solve_timer #(
+    .STORE_CYCLES (STORE_CYCLES),
+    .STATE_P6     (STATE_P6)
+  ) u_timer (
+    .clk            (clk),
+    .rst_n          (rst_n),
+    .frame_stored   (frame_stored),
+    .solve_state    (solve_state),
+    .phase_done     (phase_done),
+    .warp_start     (warp_start),
+    .resample_start (resample_start),
+    .xform_start    (xform_start),
+    .phase_start    (phase_start),
+    .solve_time     (solve_time)
+  );
+
+  int errors = 0;
+
+  function automatic void fail(input string what);
+    errors++;
+    $display("ERROR at %0t: %s", $time, what);
+  endfunction
+
+  // Own count. A store seen on edge n belongs to a last target beat on edge
+  // n - STORE_CYCLES, and a finish seen on edge n to a last phase beat on
+  // edge n - 1.
+  longint edge_count = 0;
+  longint starts [$];
+  logic [15:0] expected = '0;
+  int finishes = 0;
+
+  function automatic logic [15:0] half_of(input longint cycles);
+    return (cycles / 2 > SOLVE_TIME_MAX) ? 16'hFFFF : 16'(cycles / 2);
+  endfunction
+
+  always @(posedge clk) begin
+    edge_count++;
+    if (!rst_n) begin
+      starts.delete();
+      expected = '0;
+    end else begin
+      if (solve_state == STATE_P6 && phase_done && !(warp_start || resample_start || xform_start || phase_start)) begin
+        if (starts.size() == 0) begin
+          fail("bench: a finish with no frame timed");
+        end else begin
+          expected = half_of(edge_count - 1 - starts.pop_front());
+          finishes++;
+        end
+      end
+      if (frame_stored)
+        starts.push_back(edge_count - STORE_CYCLES);
+    end
+  end
+
+  always @(negedge clk)
+    if (solve_time !== expected)
+      fail($sformatf("solve_time %0d, expected %0d (edge %0d)", solve_time, expected, edge_count));
+
+  // Stimulus, set between edges and seen on edge at_edge
+  task automatic drive_at(input longint at_edge, input bit store, input bit finish);
+    while (edge_count < at_edge - 1)
+      @(negedge clk);
+    if (edge_count != at_edge - 1)
+      fail($sformatf("bench: edge %0d has passed", at_edge));
+    frame_stored = store;
+    if (finish) begin
+      solve_state = STATE_P6;
+      phase_done = 1'b1;
+    end
+    @(negedge clk);
+    frame_stored = 1'b0;
+    solve_state = STATE_P5;
+    phase_done = 1'b0;
+  endtask
+
+  // Store a frame two edges on; returns its last target beat's edge
+  task automatic store_frame(output longint start);
+    start = edge_count + 2 - STORE_CYCLES;
+    drive_at(edge_count + 2, 1'b1, 1'b0);
+  endtask
+
+  // Last phase beat length cycles after start
+  task automatic finish_frame(input longint start, input longint length);
+    drive_at(start + length + 1, 1'b0, 1'b1);
+  endtask
+
+  task automatic one_frame(input longint length);
+    longint start;
+    store_frame(start);
+    finish_frame(start, length);
+  endtask
+
+  initial begin
+    longint first;
+    longint second;
+    longint third;
+    longint lengths [] = '{19, 20, 41, 1000, 1001, 84501};
+    longint long_lengths [] = '{131068, 131069, 131070, 131071, 131072, 200001};
+
+    repeat (4) @(negedge clk);
+    rst_n = 1'b1;
+    repeat (4) @(negedge clk);
+
+    // Single frames, even and odd
+    foreach (lengths[i])
+      one_frame(lengths[i]);
+
+    // Starts and other states hold the finish off while phase_done is high
+    store_frame(first);
+    for (int k = 0; k < 5; k++) begin
+      @(negedge clk);
+      solve_state = (k == 4) ? STATE_P5 : STATE_P6;
+      phase_done = 1'b1;
+      warp_start = (k == 0);
+      resample_start = (k == 1);
+      xform_start = (k == 2);
+      phase_start = (k == 3);
+    end
+    @(negedge clk);
+    solve_state = STATE_P5;
+    phase_done = 1'b0;
+    phase_start = 1'b0;
+    finish_frame(first, 3333);
+
+    // A frame stored behind another counts its wait
+    store_frame(first);
+    drive_at(edge_count + 500, 1'b1, 1'b0);
+    second = edge_count - STORE_CYCLES;
+    finish_frame(first, 3001);
+    finish_frame(second, 10002);
+
+    // A frame stored on the finish edge of the one before
+    store_frame(first);
+    second = first + 2000 + 1 - STORE_CYCLES;
+    drive_at(first + 2000 + 1, 1'b1, 1'b1);
+    finish_frame(second, 777);
+
+    // Saturation of the timer in front
+    foreach (long_lengths[i])
+      one_frame(long_lengths[i]);
+
+    // Saturation of the timer behind, which then moves to the front
+    store_frame(first);
+    drive_at(edge_count + 10, 1'b1, 1'b0);
+    second = edge_count - STORE_CYCLES;
+    finish_frame(first, 140000);
+    finish_frame(second, 140100);
+    store_frame(first);
+    drive_at(edge_count + 3, 1'b1, 1'b0);
+    second = edge_count - STORE_CYCLES;
+    finish_frame(first, 131060);
+    finish_frame(second, 131067);
+
+    // A reset in the middle of two counts clears the value and both timers
+    if (expected == 0)
+      fail("bench: nothing for the reset to clear");
+    store_frame(first);
+    drive_at(edge_count + 100, 1'b1, 1'b0);
+    repeat (300) @(negedge clk);
+    rst_n = 1'b0;
+    repeat (3) @(negedge clk);
+    rst_n = 1'b1;
+    repeat (50) @(negedge clk);
+    store_frame(third);
+    finish_frame(third, 4321);
+
+    repeat (10) @(negedge clk);
+    if (finishes != 22)
+      fail($sformatf("bench: %0d finishes driven", finishes));
+    if (errors == 0)
+      $display("solve_timer_tb: UNIT PASS");
+    else
+      $display("solve_timer_tb: UNIT FAIL (%0d errors)", errors);
+    $finish;
+  end
+
+  initial begin
+    #5ms;
+    $display("solve_timer_tb: UNIT FAIL (watchdog)");
+    $finish;
+  end
+
+endmodule
