// Self-checking top-level testbench for langen_ffs, one run per +test=NAME.

`timescale 1ns/1ps

module langen_ffs_tb;

  // frame and pass sizes
  localparam int BEATS = 2048;
  localparam int PASS_CYCLES = 4096;
  localparam int STEP_MIN_CYCLES = 4 * PASS_CYCLES;
  localparam int SOLVE_LIMIT_CYCLES = 100000;
  localparam int RING_BITS = 40;

  // register defaults
  localparam logic [3:0] STEPS_DEFAULT = 4'd4;
  localparam logic [15:0] DISP_DEFAULT = 16'h2000;
  localparam logic [15:0] PHASE_DEFAULT = 16'h0100;

  // case files
  localparam string CASE_DIR = "tests/cases";
  localparam int MAX_CASES = 16;
  localparam int MAX_GRIDS = 4;

  // beat sources: case inputs are 0 to MAX_CASES - 1
  localparam int SRC_GRID = 100;
  localparam int SRC_GARBAGE = 200;

  // handshake and status margins
  localparam int EXCHANGE_MIN_CYCLES = 10;
  localparam int SETTLE_CYCLES = 300;
  localparam int READY_GRACE_CYCLES = 100;
  localparam int SOLVE_START_MARGIN = 100;
  localparam int STATUS_REFRESH_CYCLES = 200;

  // Clocks

  real period_ns = 1.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts 3.3 ns late, so its edges never meet the core's.
  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Device under test

  logic rst_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic tgt_valid = 1'b0;
  logic tgt_first = 1'b0;
  logic [63:0] tgt_data = '0;
  logic tgt_ready;
  logic phs_valid;
  logic phs_first;
  logic [63:0] phs_data;
  logic phs_ready = 1'b1;
  logic ring_sel = 1'b0;
  logic ring_in = 1'b0;
  logic ring_out;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  langen_ffs dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .tgt_valid  (tgt_valid),
    .tgt_first  (tgt_first),
    .tgt_data   (tgt_data),
    .tgt_ready  (tgt_ready),
    .phs_valid  (phs_valid),
    .phs_first  (phs_first),
    .phs_data   (phs_data),
    .phs_ready  (phs_ready),
    .ring_clk   (ring_clk),
    .rst_ring_n (rst_ring_n),
    .ring_sel   (ring_sel),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Failure reporting

  longint cycle = 0;
  longint watchdog_cycles = 100000;
  int errors = 0;
  string test_name = "";

  function automatic void fail(input string reason);
    errors++;
    $display("BENCH FAIL: %s (cycle %0d, %0t)", reason, cycle, $realtime);
    $error("%s", reason);
  endfunction

  // Case table

  string case_name [MAX_CASES];
  int case_steps [MAX_CASES];
  logic [15:0] case_disp [MAX_CASES];
  logic [15:0] case_phase [MAX_CASES];
  int case_grid [MAX_CASES];
  int case_input [MAX_CASES];
  int case_count = 0;
  string grid_name [MAX_GRIDS];
  int grid_count = 0;

  logic [63:0] in_mem [MAX_CASES * BEATS];
  logic [63:0] out_mem [MAX_CASES * BEATS];
  logic [63:0] grid_mem [MAX_GRIDS * BEATS];

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic void read_frame(input string path, input int which, input int kind);
    if (!file_exists(path)) begin
      fail($sformatf("missing case file %s", path));
      return;
    end
    case (kind)
      0: $readmemh(path, in_mem, which * BEATS, which * BEATS + BEATS - 1);
      1: $readmemh(path, out_mem, which * BEATS, which * BEATS + BEATS - 1);
      default: $readmemh(path, grid_mem, which * BEATS, which * BEATS + BEATS - 1);
    endcase
  endfunction

  function automatic int find_grid(input string name);
    for (int g = 0; g < grid_count; g++)
      if (grid_name[g] == name)
        return g;
    return -1;
  endfunction

  function automatic int find_case(input string name);
    for (int c = 0; c < case_count; c++)
      if (case_name[c] == name)
        return c;
    fail($sformatf("case %s is not in %s/cases.txt", name, CASE_DIR));
    return 0;
  endfunction

  function automatic void load_cases();
    int fd;
    string line;
    string name;
    string grid;
    string source;
    string input_name [MAX_CASES];
    string grid_of [MAX_CASES];
    int steps;
    logic [15:0] disp;
    logic [15:0] phase;
    int fields;

    fd = $fopen({CASE_DIR, "/cases.txt"}, "r");
    if (fd == 0) begin
      fail({"cannot read ", CASE_DIR, "/cases.txt"});
      return;
    end
    while ($fgets(line, fd) != 0) begin
      if ($sscanf(line, "grid %s", name) == 1) begin
        if (grid_count < MAX_GRIDS) begin
          grid_name[grid_count] = name;
          read_frame({CASE_DIR, "/", name, ".hex"}, grid_count, 2);
          grid_count++;
        end
        continue;
      end
      fields = $sscanf(line, "case %s steps=%d disp_scale=0x%h phase_scale=0x%h grid=%s in=%s",
                       name, steps, disp, phase, grid, source);
      if (fields < 5)
        continue;
      if (case_count == MAX_CASES) begin
        fail("too many cases in cases.txt");
        break;
      end
      if (fields < 6)
        source = name;
      case_name[case_count] = name;
      case_steps[case_count] = steps;
      case_disp[case_count] = disp;
      case_phase[case_count] = phase;
      grid_of[case_count] = grid;
      input_name[case_count] = source;
      read_frame({CASE_DIR, "/", name, "_out.hex"}, case_count, 1);
      if (source == name)
        read_frame({CASE_DIR, "/", name, "_in.hex"}, case_count, 0);
      case_count++;
    end
    $fclose(fd);

    // inputs shared between cases, and grids by name
    for (int c = 0; c < case_count; c++) begin
      case_input[c] = find_case(input_name[c]);
      case_grid[c] = find_grid(grid_of[c]);
      if (case_grid[c] < 0)
        fail($sformatf("case %s names an unknown grid %s", case_name[c], grid_of[c]));
    end
    if (case_count == 0 || grid_count == 0)
      fail("no cases or grids in cases.txt");
  endfunction

  function automatic logic [63:0] source_beat(input int src, input int beat);
    if (src >= SRC_GARBAGE)
      return {$urandom, $urandom};
    if (src >= SRC_GRID)
      return grid_mem[(src - SRC_GRID) * BEATS + beat];
    return in_mem[case_input[src] * BEATS + beat];
  endfunction

  function automatic string source_text(input int src);
    if (src >= SRC_GARBAGE)
      return "garbage";
    if (src >= SRC_GRID)
      return {"grid ", grid_name[src - SRC_GRID]};
    return {"case ", case_name[src]};
  endfunction

  // Configuration words

  function automatic logic [39:0] config_word(input int steps, input bit eig_load,
                                              input logic [15:0] disp, input logic [15:0] phase);
    logic [3:0] steps_field;
    steps_field = steps[3:0];
    return {steps_field, eig_load, 3'b000, disp, phase};
  endfunction

  function automatic logic [39:0] case_config(input int c);
    return config_word(case_steps[c], 1'b0, case_disp[c], case_phase[c]);
  endfunction

  function automatic logic [39:0] grid_config();
    return config_word(STEPS_DEFAULT, 1'b1, DISP_DEFAULT, PHASE_DEFAULT);
  endfunction

  localparam logic [39:0] CONFIG_DEFAULT = {STEPS_DEFAULT, 1'b0, 3'b000, DISP_DEFAULT, PHASE_DEFAULT};

  // Expected state of the block

  typedef enum int {
    FRAME_NONE,
    FRAME_TARGET,
    FRAME_EIG,
    FRAME_DROP
  } frame_kind_t;

  typedef struct {
    int case_index;
    int steps;
    longint stored;
    longint start;
    longint first_out;
  } solve_t;

  solve_t solves [$];

  frame_kind_t open_kind = FRAME_NONE;
  int open_count = 0;
  int open_src = 0;
  bit open_mixed = 1'b0;
  logic [39:0] open_cfg;
  longint open_first_cycle = 0;
  bit exchange_open = 1'b0;
  longint frame_close_cycle = 0;

  logic [39:0] ring_cfg = CONFIG_DEFAULT;
  int current_grid = -1;
  bit exp_eig_valid = 1'b0;
  bit exp_err_restart = 1'b0;
  bit exp_err_no_eig = 1'b0;
  bit exp_err_ring = 1'b0;
  bit err_ring_unknown = 1'b0;
  int exp_frame_count = 0;
  bit status_stale = 1'b0;
  logic [19:0] core_status_last = '0;

  // event counters for the tests
  int frames_stored = 0;
  int frames_dropped = 0;
  int grids_stored = 0;
  int outputs_done = 0;
  int restarts = 0;
  int discarded_beats = 0;
  int open_beats = 0;
  bit latest_solve_running = 1'b0;
  longint solve_cycles [$];

  // phase monitor state
  int out_beat = 0;
  int out_mismatches = 0;
  bit phs_hold = 1'b0;
  logic [63:0] phs_data_held;
  logic phs_first_held;
  int partial_frames = 0;

  // reset tracking
  bit checks_on = 1'b0;
  int core_since_release = 0;
  int ring_since_release = 0;
  int ring_released_cycles = 0;
  bit ring_edge_live = 1'b0;
  int ring_resets = 0;

  // Target driver

  typedef struct {
    int src;
    int beat;
    bit first;
  } beat_t;

  beat_t tgt_queue [$];
  int tgt_pending = 0;
  bit tgt_presenting = 1'b0;
  bit tgt_took = 1'b0;
  int tgt_gap_pct = 0;
  int cur_src = 0;
  int cur_beat = 0;

  task automatic push_beats(input int src, input int start, input int count, input bit first);
    for (int i = 0; i < count; i++) begin
      tgt_queue.push_back('{src, start + i, first && i == 0});
      tgt_pending++;
    end
  endtask

  task automatic push_frame(input int src);
    push_beats(src, 0, BEATS, 1'b1);
  endtask

  task automatic flush_tgt();
    tgt_queue.delete();
    tgt_pending = 0;
    tgt_presenting = 1'b0;
    tgt_valid = 1'b0;
    tgt_first = 1'b0;
  endtask

  // A beat stays on the port until it is taken. Gaps only come between beats.
  always @(negedge clk) begin
    if (tgt_presenting && tgt_took) begin
      void'(tgt_queue.pop_front());
      tgt_pending--;
      tgt_presenting = 1'b0;
    end
    if (!tgt_presenting) begin
      if (tgt_pending != 0 && !(tgt_gap_pct != 0 && $urandom_range(99) < tgt_gap_pct)) begin
        cur_src = tgt_queue[0].src;
        cur_beat = tgt_queue[0].beat;
        tgt_data = source_beat(cur_src, cur_beat);
        tgt_first = tgt_queue[0].first;
        tgt_valid = 1'b1;
        tgt_presenting = 1'b1;
      end else begin
        tgt_valid = 1'b0;
        tgt_first = 1'b0;
        tgt_data = {$urandom, $urandom};
      end
    end
  end

  // Phase receiver

  int phs_low_pct = 0;
  bit phs_hold_low = 1'b0;

  always @(negedge clk)
    phs_ready = !phs_hold_low && !(phs_low_pct != 0 && $urandom_range(99) < phs_low_pct);

  // Expected frames

  function automatic int match_case(input int src, input logic [39:0] cfg);
    for (int c = 0; c < case_count; c++)
      if (case_input[c] == case_input[src] && case_config(c) == cfg && case_grid[c] == current_grid)
        return c;
    return -1;
  endfunction

  function automatic void open_frame();
    if (open_kind != FRAME_NONE) begin
      exp_err_restart = 1'b1;
      restarts++;
      $display("tb: frame restarted after %0d beats (cycle %0d)", open_count, cycle);
    end
    open_cfg = ring_cfg;
    open_src = cur_src;
    open_mixed = cur_beat != 0;
    open_count = 1;
    open_first_cycle = cycle;
    exchange_open = 1'b1;
    if (open_cfg[35]) begin
      open_kind = FRAME_EIG;
      exp_eig_valid = 1'b0;
      current_grid = -1;
    end else if (exp_eig_valid) begin
      open_kind = FRAME_TARGET;
    end else begin
      open_kind = FRAME_DROP;
    end
  endfunction

  function automatic void close_frame();
    int c;
    solve_t s;
    case (open_kind)
      FRAME_EIG: begin
        exp_eig_valid = 1'b1;
        current_grid = (!open_mixed && open_src >= SRC_GRID && open_src < SRC_GARBAGE) ? open_src - SRC_GRID : -1;
        grids_stored++;
      end
      FRAME_DROP: begin
        exp_err_no_eig = 1'b1;
        frames_dropped++;
      end
      FRAME_TARGET: begin
        c = (open_mixed || open_src >= SRC_GRID) ? -1 : match_case(open_src, open_cfg);
        if (c < 0) begin
          fail($sformatf("bench: no model output for %s with configuration %h and grid %0d",
                         source_text(open_src), open_cfg, current_grid));
          c = 0;
        end
        s.case_index = c;
        s.steps = case_steps[c];
        s.stored = cycle;
        s.start = solves.size() == 0 ? cycle : -1;
        s.first_out = -1;
        solves.push_back(s);
        frames_stored++;
        $display("tb: frame stored, expecting case %s (cycle %0d)", case_name[c], cycle);
      end
      default: ;
    endcase
    open_kind = FRAME_NONE;
    open_count = 0;
    exchange_open = 1'b0;
    frame_close_cycle = cycle;
  endfunction

  function automatic void end_output();
    solve_t s;
    s = solves.pop_front();
    solve_cycles.push_back(cycle - s.stored);
    $display("tb: output of case %s checked, %0d cycles from last target beat (cycle %0d)",
             case_name[s.case_index], cycle - s.stored, cycle);
    if (out_mismatches != 0)
      fail($sformatf("case %s: %0d phase beats differ from the model", case_name[s.case_index], out_mismatches));
    out_beat = 0;
    out_mismatches = 0;
    exp_frame_count++;
    outputs_done++;
    if (solves.size() != 0)
      solves[0].start = solves[0].stored > cycle ? solves[0].stored : cycle;
  endfunction

  // Ready rules: a reason why tgt_ready must be low now, or empty
  function automatic string ready_low_reason();
    solve_t s;
    longint unlock;
    if (!rst_n || core_since_release <= 2)
      return "core reset";
    if (open_kind != FRAME_NONE && open_count == 1 && cycle - open_first_cycle <= EXCHANGE_MIN_CYCLES)
      return "configuration fetch after tgt_first";
    if (solves.size() != 0) begin
      s = solves[solves.size() - 1];
      if (open_kind == FRAME_NONE || open_kind == FRAME_TARGET) begin
        if (s.start < 0)
          return "stored frame waits for the previous output";
        unlock = s.start + longint'(s.steps - 1) * STEP_MIN_CYCLES + PASS_CYCLES - 64;
        if (cycle < unlock)
          return "stored frame before its last resample pass";
      end
      if (open_kind == FRAME_EIG && open_count == 1) begin
        unlock = s.start + longint'(s.steps - 1) * STEP_MIN_CYCLES + 2 * PASS_CYCLES - 64;
        if (s.start < 0 || cycle < unlock)
          return "eigenvalue frame before the last forward-y pass";
      end
    end
    return "";
  endfunction

  function automatic bit ready_must_be_high();
    if (!rst_n || core_since_release <= READY_GRACE_CYCLES)
      return 1'b0;
    if (open_kind != FRAME_NONE || cycle - frame_close_cycle <= READY_GRACE_CYCLES)
      return 1'b0;
    if (solves.size() == 0)
      return 1'b1;
    return solves.size() == 1 && solves[0].first_out >= 0;
  endfunction

  // Core-side monitor: target beats, ready rules and phase beats
  always @(posedge clk) begin
    string reason;
    longint earliest;
    logic [63:0] expected;
    int c;

    cycle++;
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog: run still busy after %0d cycles", watchdog_cycles));

    if (!rst_n)
      core_since_release = 0;
    else if (core_since_release < 1000000)
      core_since_release++;
    if (!rst_ring_n)
      ring_released_cycles = 0;
    else if (ring_released_cycles < 1000000)
      ring_released_cycles++;

    tgt_took = tgt_valid && tgt_ready;

    if (checks_on) begin

      // reset outputs
      if (!rst_n && (phs_valid !== 1'b0 || phs_first !== 1'b0))
        fail("phs_valid or phs_first high in core reset");

      // target ready rules
      reason = ready_low_reason();
      if (tgt_ready !== 1'b0 && reason != "")
        fail({"tgt_ready high during ", reason});
      if (tgt_ready !== 1'b1 && ready_must_be_high())
        fail("tgt_ready low while the target port is idle");

      // target beats
      if (tgt_took) begin
        if (tgt_first) begin
          open_frame();
        end else if (open_kind != FRAME_NONE) begin
          if (cur_src != open_src || cur_beat != open_count)
            open_mixed = 1'b1;
          if (exchange_open)
            status_stale = 1'b0;
          exchange_open = 1'b0;
          open_count++;
          if (open_count == BEATS)
            close_frame();
        end else begin
          discarded_beats++;
        end
      end
      open_beats = open_count;

      // phase beats
      if (rst_n) begin
        if (phs_valid === 1'b1) begin
          if (solves.size() == 0) begin
            fail("phs_valid high with no solve pending");
          end else begin
            c = solves[0].case_index;
            if (out_beat == 0) begin
              earliest = solves[0].start + longint'(solves[0].steps) * STEP_MIN_CYCLES;
              if (phs_first !== 1'b1)
                fail("phase frame starts without phs_first");
              if (solves[0].start < 0 || cycle < earliest)
                fail($sformatf("phase frame of case %s starts before %0d steps could run", case_name[c], solves[0].steps));
              if (solves[0].first_out < 0)
                solves[0].first_out = cycle;
            end else if (phs_first !== 1'b0) begin
              fail($sformatf("phs_first on beat %0d of a phase frame", out_beat));
            end
            if (phs_hold && (phs_data !== phs_data_held || phs_first !== phs_first_held))
              fail("phs_data or phs_first changed while the beat waited for phs_ready");
            if (phs_ready) begin
              expected = out_mem[c * BEATS + out_beat];
              if (phs_data !== expected) begin
                out_mismatches++;
                if (out_mismatches <= 6)
                  $display("tb: case %s beat %0d (x %0d, y %0d): phase %h, model %h",
                           case_name[c], out_beat, (out_beat % 32) * 4, out_beat / 32, phs_data, expected);
                if (out_mismatches == 64)
                  fail($sformatf("case %s: phase beats differ from the model", case_name[c]));
              end
              out_beat++;
              if (out_beat == BEATS)
                end_output();
            end
          end
        end else if (phs_hold) begin
          fail("phs_valid fell before the beat moved");
        end
        phs_hold = phs_valid === 1'b1 && !phs_ready;
        phs_data_held = phs_data;
        phs_first_held = phs_first;
      end

      // A ring reset clears the ring's status copy. The core refreshes it with an
      // exchange once it sees the ring leave reset, or when its own status changes.
      if ({solves.size() != 0, exp_eig_valid, exp_err_restart, exp_err_no_eig, exp_frame_count[15:0]} != core_status_last)
        status_stale = 1'b0;
      if (ring_released_cycles >= STATUS_REFRESH_CYCLES)
        status_stale = 1'b0;
      core_status_last = {solves.size() != 0, exp_eig_valid, exp_err_restart, exp_err_no_eig, exp_frame_count[15:0]};

      latest_solve_running = solves.size() != 0 && solves[solves.size() - 1].start >= 0 &&
                             cycle >= solves[solves.size() - 1].start + SOLVE_START_MARGIN;
    end
  end

  // Ring-side monitor
  always @(posedge ring_clk) begin
    if (!rst_ring_n)
      ring_since_release = 0;
    else if (ring_since_release < 1000000)
      ring_since_release++;
    ring_edge_live = rst_ring_n && ring_since_release >= 3;
  end

  always @(negedge ring_clk)
    if (checks_on && !rst_ring_n && ring_out !== 1'b0)
      fail("ring_out high in ring reset");

  // Resets

  task automatic core_reset_assert();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    if (out_beat != 0) begin
      partial_frames++;
      $display("tb: core reset cuts a phase frame after %0d beats; the receiver drops it", out_beat);
    end
    solves.delete();
    open_kind = FRAME_NONE;
    open_count = 0;
    exchange_open = 1'b0;
    out_beat = 0;
    out_mismatches = 0;
    phs_hold = 1'b0;
    exp_eig_valid = 1'b0;
    current_grid = -1;
    exp_err_restart = 1'b0;
    exp_err_no_eig = 1'b0;
    exp_frame_count = 0;
    #(period_ns * 0.1);
    if (tgt_ready !== 1'b0 || phs_valid !== 1'b0 || phs_first !== 1'b0)
      fail("tgt_ready, phs_valid or phs_first did not fall with rst_n");
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_assert(input bit out_high);
    @(negedge ring_clk);
    #2.25;
    if (out_high && ring_out !== 1'b1)
      fail("status bit missing from ring_out just before the ring reset");
    if (exchange_open)
      fail("bench: ring reset during a frame's configuration fetch");
    check_config_change("ring reset", CONFIG_DEFAULT);
    rst_ring_n = 1'b0;
    ring_resets++;
    ring_cfg = CONFIG_DEFAULT;
    exp_err_ring = 1'b0;
    err_ring_unknown = 1'b0;
    status_stale = 1'b1;
    #0.1;
    if (ring_out !== 1'b0)
      fail("ring_out did not fall with rst_ring_n");
  endtask

  task automatic ring_reset_release();
    @(negedge ring_clk);
    #3.1;
    rst_ring_n = 1'b1;
  endtask

  task automatic reset_all();
    flush_tgt();
    ring_sel = 1'b0;
    ring_in = 1'b0;
    #0.2;
    checks_on = 1'b1;
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    #0.1;
    if (tgt_ready !== 1'b0 || phs_valid !== 1'b0 || phs_first !== 1'b0 || ring_out !== 1'b0)
      fail("outputs did not fall with the resets");
    repeat (3) @(negedge ring_clk);
    ring_reset_release();
    repeat (5) @(negedge clk);
    core_reset_release();
    repeat (READY_GRACE_CYCLES + 2) @(negedge clk);
  endtask

  // Register ring

  bit ring_busy = 1'b0;

  // Set by a test while a stored frame waits behind an output and the core
  // status holds still. No exchange can then complete before that frame's
  // solve starts, so the write reaches only the frame after it.
  bit write_behind_output = 1'b0;

  // A committed write that changes the fields must not race a frame's fetch.
  function automatic void check_config_change(input string what, input logic [39:0] word);
    if (word == ring_cfg)
      return;
    if (exchange_open)
      fail({"bench: ", what, " during a frame's configuration fetch"});
    if (open_kind == FRAME_TARGET)
      fail({"bench: ", what, " while a target frame loads"});
    foreach (solves[i])
      if (solves[i].start < 0 ? !write_behind_output : cycle < solves[i].start + SOLVE_START_MARGIN)
        fail({"bench: ", what, " before a stored frame's solve started"});
  endfunction

  // Shift one ring frame of any length. seen[k] is ring_out after k edges.
  // A frame whose end falls in a ring reset is lost whole. One that the reset
  // cuts but whose end the ring sees has the wrong length, and whether it sets
  // err_ring is left open, so err_ring is not checked until the next reset.
  task automatic ring_frame(input int edges, input logic [79:0] bits, output logic seen [81], output bit cut);
    int resets_before;
    while (ring_busy)
      @(negedge ring_clk);
    ring_busy = 1'b1;
    resets_before = ring_resets;
    cut = 1'b0;
    @(negedge ring_clk);
    ring_sel = 1'b1;
    for (int k = 0; k < edges; k++) begin
      seen[k] = ring_out;
      ring_in = bits[edges - 1 - k];
      @(negedge ring_clk);
      if (!ring_edge_live)
        cut = 1'b1;
    end
    seen[edges] = ring_out;
    ring_sel = 1'b0;
    ring_in = 1'b0;
    @(posedge ring_clk);
    #0.05;
    if (ring_resets != resets_before)
      cut = 1'b1;
    if (!ring_edge_live) begin
      cut = 1'b1;
    end else if (cut) begin
      err_ring_unknown = 1'b1;
    end else if (edges == RING_BITS && bits[39:36] != 4'd0) begin
      check_config_change("ring write", bits[39:0]);
      ring_cfg = bits[39:0];
    end else begin
      exp_err_ring = 1'b1;
    end
    @(negedge ring_clk);
    ring_busy = 1'b0;
  endtask

  task automatic ring_access(input logic [39:0] word, output logic [39:0] status);
    logic seen [81];
    bit cut;
    ring_frame(RING_BITS, {40'd0, word}, seen, cut);
    for (int k = 0; k < RING_BITS; k++)
      status[RING_BITS - 1 - k] = seen[k];
    if (!cut && seen[RING_BITS] !== word[39])
      fail("ring_out after 40 edges is not the first bit shifted in");
  endtask

  task automatic ring_write(input logic [39:0] word);
    logic [39:0] status;
    ring_access(word, status);
  endtask

  // Status is read by writing the ring's own word back, which changes nothing.
  task automatic check_status(input string where);
    logic [39:0] status;
    logic [39:0] expected;
    logic [39:0] care;
    expected = '0;
    expected[39] = solves.size() != 0;
    expected[38] = exp_eig_valid;
    expected[37] = exp_err_restart;
    expected[36] = exp_err_no_eig;
    expected[35] = exp_err_ring;
    expected[31:16] = exp_frame_count[15:0];
    care = '1;
    care[35] = !err_ring_unknown;
    if (status_stale) begin
      care[39:36] = '0;
      care[31:16] = '0;
    end
    ring_access(ring_cfg, status);
    if (status_stale)
      $display("tb: no exchange since the ring reset, so only err_ring is checked");
    $display("tb: status %s: busy %b eig_valid %b err_restart %b err_no_eig %b err_ring %b frame_count %0d",
             where, status[39], status[38], status[37], status[36], status[35], status[31:16]);
    if ((status & care) !== (expected & care))
      fail($sformatf("status %s is %h, expected %h", where, status, expected));
  endtask

  // Test steps

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_tgt_sent();
    while (tgt_pending != 0)
      @(negedge clk);
  endtask

  task automatic wait_outputs(input int count);
    while (outputs_done < count)
      @(negedge clk);
  endtask

  task automatic wait_solve_running();
    while (!latest_solve_running)
      @(negedge clk);
  endtask

  task automatic wait_open_beats(input int count);
    while (open_beats < count)
      @(negedge clk);
  endtask

  task automatic load_grid(input string name);
    int g;
    int grids_before;
    g = find_grid(name);
    if (g < 0) begin
      fail({"no grid ", name});
      return;
    end
    grids_before = grids_stored;
    ring_write(grid_config());
    push_frame(SRC_GRID + g);
    wait_tgt_sent();
    while (grids_stored == grids_before)
      @(negedge clk);
  endtask

  task automatic use_case(input int c);
    if (ring_cfg != case_config(c))
      ring_write(case_config(c));
  endtask

  task automatic finish_run();
    wait_cycles(SETTLE_CYCLES);
    if (solves.size() != 0)
      fail($sformatf("%0d solves never sent their phase frames", solves.size()));
    if (tgt_pending != 0)
      fail($sformatf("%0d target beats were never taken", tgt_pending));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // At STEPS = 4 with phs_ready high, every frame must finish within the limit.
  task automatic report_solve_cycles();
    longint largest;
    largest = 0;
    foreach (solve_cycles[i])
      if (solve_cycles[i] > largest)
        largest = solve_cycles[i];
    $display("FIGURE solve_cycles %0d", largest);
    if (largest > SOLVE_LIMIT_CYCLES)
      fail($sformatf("a frame took %0d cycles from its last target beat to its last phase beat", largest));
  endtask

  // Frames back to back, each configuration written once its predecessor's solve runs
  task automatic run_frames(input string names [], input bit check_mid);
    int first_output;
    int first_stored;
    first_output = outputs_done;
    first_stored = frames_stored;
    use_case(find_case(names[0]));
    foreach (names[i])
      push_frame(find_case(names[i]));
    for (int i = 1; i < names.size(); i++) begin
      while (frames_stored - first_stored < i)
        @(negedge clk);
      wait_solve_running();
      use_case(find_case(names[i]));
    end
    while (frames_stored - first_stored < names.size())
      @(negedge clk);
    wait_solve_running();
    if (check_mid)
      check_status("during the last solve");
    wait_outputs(first_output + names.size());
  endtask

  // Runs

  task automatic run_workload();
    string names [] = '{"smooth", "random", "stripes"};
    watchdog_cycles = 450000;
    reset_all();
    load_grid("eig");
    run_frames(names, 1'b1);
    wait_cycles(SETTLE_CYCLES);
    check_status("after the workload");
    report_solve_cycles();
  endtask

  // The second frame waits behind the first one's solve, which is the longest
  // that any frame can take from its last target beat.
  task automatic run_stalls();
    string names [] = '{"stall", "stall"};
    watchdog_cycles = 250000;
    reset_all();
    load_grid(grid_name[case_grid[find_case("stall")]]);
    run_frames(names, 1'b0);
    report_solve_cycles();
  endtask

  task automatic run_boot();
    int c;
    c = find_case("smooth");
    watchdog_cycles = 150000;
    reset_all();
    check_status("after reset");

    // a frame before any grid is dropped
    use_case(c);
    push_frame(c);
    wait_tgt_sent();
    wait_cycles(SETTLE_CYCLES);
    if (frames_dropped != 1)
      fail("bench: the first frame was not seen as dropped");
    check_status("after the dropped frame");

    // grid, with the next frame's configuration written while it loads
    ring_write(grid_config());
    push_frame(SRC_GRID + find_grid("eig"));
    wait_open_beats(200);
    use_case(c);
    wait_tgt_sent();
    wait_cycles(SETTLE_CYCLES);
    check_status("after the grid");

    push_frame(c);
    while (out_beat < 200)
      @(negedge clk);
    check_status("during the phase frame");
    wait_outputs(1);
    wait_cycles(SETTLE_CYCLES);
    check_status("after the first solve");
  endtask

  task automatic run_core_reset();
    int random_case;
    int dark_case;
    int stripes_case;
    int g;
    random_case = find_case("random");
    dark_case = find_case("dark");
    stripes_case = find_case("stripes");
    g = SRC_GRID + find_grid("eig");
    watchdog_cycles = 320000;
    reset_all();
    phs_low_pct = 20;

    // grid, fields and an error flag for the reset to clear
    load_grid("eig");
    use_case(random_case);
    push_beats(SRC_GARBAGE, 0, 100, 1'b1);
    push_frame(random_case);
    wait_open_beats(1000);
    check_status("in a frame after a restart");

    // mid-frame, after an odd number of ring writes
    core_reset_assert();
    flush_tgt();
    wait_cycles(20);
    core_reset_release();
    wait_cycles(SETTLE_CYCLES);
    check_status("after the mid-frame reset");

    // the grid went with the reset
    push_frame(random_case);
    wait_tgt_sent();
    if (frames_dropped != 1)
      fail("bench: the frame after the reset was not seen as dropped");
    load_grid("eig");

    // mid-solve, after an even number; the grid's first beat waits through the reset
    use_case(dark_case);
    push_frame(dark_case);
    wait_tgt_sent();
    wait_solve_running();
    wait_cycles(30000);
    core_reset_assert();
    ring_write(grid_config());
    push_frame(g);
    wait_cycles(20);
    core_reset_release();
    wait_tgt_sent();
    use_case(random_case);
    wait_cycles(SETTLE_CYCLES);
    check_status("after the mid-solve reset");

    // mid-output after an odd number, with a beat waiting for phs_ready
    push_frame(random_case);
    wait_tgt_sent();
    while (out_beat < 700)
      @(negedge clk);
    phs_hold_low = 1'b1;
    for (int i = 0; i < 100 && phs_valid !== 1'b1; i++)
      @(negedge clk);
    if (phs_valid !== 1'b1)
      fail("no phase beat offered in the middle of a phase frame");
    core_reset_assert();
    phs_hold_low = 1'b0;
    ring_write(grid_config());
    push_frame(g);
    core_reset_release();
    wait_tgt_sent();
    use_case(stripes_case);
    wait_cycles(SETTLE_CYCLES);
    check_status("after the mid-output reset");

    // the next solve takes the ring's current fields
    push_frame(stripes_case);
    wait_outputs(outputs_done + 1);
    wait_cycles(SETTLE_CYCLES);
    check_status("after the last solve");
    if (partial_frames != 1)
      fail("bench: the mid-output reset did not cut a phase frame");
  endtask

  task automatic run_ring_reset();
    int random_case;
    int smooth_case;
    logic seen [81];
    bit cut;
    random_case = find_case("random");
    smooth_case = find_case("smooth");
    watchdog_cycles = 250000;
    reset_all();
    phs_low_pct = 20;
    tgt_gap_pct = 30;

    // mid-frame: the grid keeps its EIG_LOAD
    ring_write(grid_config());
    push_frame(SRC_GRID + find_grid("eig"));
    wait_open_beats(1000);
    ring_reset_assert(1'b0);
    wait_cycles(40);
    ring_reset_release();
    wait_tgt_sent();
    wait_cycles(SETTLE_CYCLES);
    check_status("after a reset in the grid");

    // wrong length sets err_ring
    ring_frame(41, {39'd0, 1'b1, case_config(random_case)}, seen, cut);
    check_status("after a 41-edge frame");

    // mid-solve, with busy shifting out
    use_case(random_case);
    push_frame(random_case);
    wait_tgt_sent();
    wait_solve_running();
    wait_cycles(20000);
    fork
      ring_frame(RING_BITS, {40'd0, CONFIG_DEFAULT}, seen, cut);
      begin
        @(posedge ring_sel);
        #0.1;
        if (ring_out !== 1'b1)
          fail("busy does not show on ring_out during a solve");
        ring_reset_assert(1'b1);
      end
    join
    wait_cycles(50);
    ring_reset_release();
    wait_cycles(SETTLE_CYCLES);
    check_status("after a reset during the solve");
    use_case(random_case);

    // mid-output, with a frame that starts in the reset and shifts on the first edge after it
    while (out_beat < 1000)
      @(negedge clk);
    ring_reset_assert(1'b0);
    wait_cycles(30);
    fork
      ring_frame(RING_BITS, {40'd0, case_config(random_case)}, seen, cut);
      begin
        @(posedge ring_sel);
        #1.0;
        rst_ring_n = 1'b1;
      end
    join
    if (!cut)
      fail("bench: the frame after the ring reset was not cut");
    wait_outputs(1);

    // the next solve runs with the defaults, with no write since the reset
    push_frame(smooth_case);
    wait_outputs(2);

    // Reset the ring only once idle. An exchange still in flight would
    // refresh the status without the release.
    wait_cycles(SETTLE_CYCLES);
    ring_reset_assert(1'b0);
    wait_cycles(50);
    ring_reset_release();
    wait_cycles(SETTLE_CYCLES);
    check_status("after the last solve");
  endtask

  task automatic run_backpressure();
    string names [] = '{"stripes", "dark", "smooth"};
    watchdog_cycles = 450000;
    reset_all();
    load_grid("eig");
    phs_low_pct = 45;
    fork
      run_frames(names, 1'b0);
      begin
        // a long stall in the middle of the first phase frame
        while (outputs_done == 0 && out_beat < 1024)
          @(negedge clk);
        phs_hold_low = 1'b1;
        wait_cycles(6000);
        phs_hold_low = 1'b0;
      end
    join
    wait_cycles(SETTLE_CYCLES);
    check_status("after the frames");
  endtask

  task automatic run_frame_errors();
    int smooth_case;
    int random_case;
    int dark_case;
    int g;
    smooth_case = find_case("smooth");
    random_case = find_case("random");
    dark_case = find_case("dark");
    g = SRC_GRID + find_grid("eig");
    watchdog_cycles = 250000;
    reset_all();
    phs_low_pct = 20;
    tgt_gap_pct = 30;

    // beats before any tgt_first, then a restarted grid
    ring_write(grid_config());
    push_beats(SRC_GARBAGE, 0, 37, 1'b0);
    push_beats(g, 0, 500, 1'b1);
    push_frame(g);
    wait_tgt_sent();
    wait_cycles(SETTLE_CYCLES);
    if (discarded_beats != 37)
      fail("bench: beats before tgt_first were not seen as discarded");
    use_case(smooth_case);
    check_status("after the restarted grid");

    // stray beats, a short frame cut by a restart, then a long frame
    push_beats(SRC_GARBAGE, 0, 5, 1'b0);
    push_beats(random_case, 0, 700, 1'b1);
    push_frame(smooth_case);
    push_beats(SRC_GARBAGE, 0, 9, 1'b0);
    while (frames_stored < 1)
      @(negedge clk);
    wait_solve_running();
    use_case(dark_case);

    // a frame restarted on what would have been its last beat
    push_beats(dark_case, 0, BEATS - 1, 1'b1);
    push_frame(dark_case);
    wait_outputs(2);
    wait_cycles(SETTLE_CYCLES);
    check_status("after the frames");
    if (restarts != 3 || discarded_beats != 51)
      fail($sformatf("bench: %0d restarts and %0d discarded beats seen", restarts, discarded_beats));
  endtask

  task automatic run_config();
    int steps1_case;
    int steps15_case;
    logic [39:0] other;
    logic seen [81];
    bit cut;
    steps1_case = find_case("steps1");
    steps15_case = find_case("steps15");
    other = case_config(steps15_case);
    watchdog_cycles = 420000;
    reset_all();
    phs_low_pct = 20;
    load_grid("eig");
    use_case(steps1_case);

    // frames of the wrong length and STEPS = 0 change nothing, so the frame after them
    // runs with the fields written before
    ring_frame(39, {41'd0, other[38:0]}, seen, cut);
    ring_frame(41, {39'd0, other, 1'b1}, seen, cut);
    ring_frame(RING_BITS, {40'd0, 4'd0, other[35:0]}, seen, cut);
    ring_frame(80, {other, other}, seen, cut);
    for (int k = 0; k < RING_BITS; k++)
      if (seen[RING_BITS + k] !== other[39 - k])
        fail($sformatf("ring_out after %0d edges is not bit %0d of the word shifted in", RING_BITS + k, 39 - k));
    push_frame(steps1_case);
    wait_solve_running();
    check_status("after the bad frames");
    wait_outputs(1);

    use_case(steps15_case);
    push_frame(steps15_case);
    wait_solve_running();
    ring_frame(RING_BITS, {40'd0, 4'd0, other[35:0]}, seen, cut);
    check_status("during the fifteen-step solve");
    wait_outputs(2);
    wait_cycles(SETTLE_CYCLES);
    check_status("after the fifteen-step solve");
  endtask

  task automatic run_rewrite();
    string names [] = '{"steps1", "rewrite"};
    watchdog_cycles = 120000;
    reset_all();
    phs_low_pct = 20;
    load_grid("eig");
    run_frames(names, 1'b0);
    wait_cycles(SETTLE_CYCLES);
    check_status("after the second frame");
  endtask

  // Each solve keeps the copy that it took at its start. The ring reset's
  // exchange and the queued frame's fetch both complete during the first
  // solve, and the last write lands while the queued frame waits for the
  // first output to end.
  task automatic run_solve_copy();
    int random_case;
    int queued_case;
    int steps1_case;
    random_case = find_case("random");
    queued_case = find_case("queued");
    steps1_case = find_case("steps1");
    watchdog_cycles = 250000;
    reset_all();
    phs_low_pct = 20;
    load_grid("eig");

    // ring reset in the first step brings the defaults to the core's copy
    use_case(random_case);
    push_frame(random_case);
    wait_tgt_sent();
    wait_solve_running();
    wait_cycles(2000);
    ring_reset_assert(1'b0);
    wait_cycles(40);
    ring_reset_release();
    wait_cycles(SETTLE_CYCLES);
    check_status("after a ring reset in the first step");

    // second frame, with another mean, stored during the first solve
    use_case(queued_case);
    push_frame(queued_case);
    while (frames_stored < 2)
      @(negedge clk);
    if (outputs_done != 0)
      fail("bench: the queued frame was not stored during the first solve");

    // write while the queued frame waits behind the first output
    while (out_beat < 1000)
      @(negedge clk);
    phs_hold_low = 1'b1;
    write_behind_output = 1'b1;
    use_case(steps1_case);
    write_behind_output = 1'b0;
    check_status("while the queued frame waits");
    phs_hold_low = 1'b0;

    push_frame(steps1_case);
    wait_outputs(3);
    wait_cycles(SETTLE_CYCLES);
    check_status("after the third frame");
  endtask

  task automatic run_eig_reload();
    int random_case;
    int second_case;
    random_case = find_case("random");
    second_case = find_case("smooth_eig2");
    watchdog_cycles = 250000;
    reset_all();
    phs_low_pct = 20;
    load_grid(grid_name[case_grid[random_case]]);
    use_case(random_case);
    push_frame(random_case);
    while (frames_stored < 1)
      @(negedge clk);
    wait_solve_running();

    // the new grid waits for the running solve's last forward-y pass
    ring_write(grid_config());
    push_frame(SRC_GRID + case_grid[second_case]);
    wait_open_beats(300);
    ring_write(case_config(second_case));
    check_status("while the second grid loads");
    wait_tgt_sent();
    push_frame(second_case);
    wait_outputs(2);
    wait_cycles(SETTLE_CYCLES);
    check_status("after the second grid's solve");
  endtask

  // Run selection

  initial begin
    $timeformat(-9, 1, " ns", 12);
    load_cases();
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    case (test_name)
      "workload": run_workload();
      "stalls": run_stalls();
      "boot": run_boot();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "backpressure": run_backpressure();
      "frame_errors": run_frame_errors();
      "config": run_config();
      "rewrite": run_rewrite();
      "eig_reload": run_eig_reload();
      "solve_copy": run_solve_copy();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
