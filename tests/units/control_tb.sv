// Unit bench of the register ring and the sequencer: ring frames and their
// errors, the configuration and status handshake (also across a reset of
// either side), the serial divider and the pass schedule. The units, banks
// and ingest are played by the bench.
`timescale 1ns/1ps
module control_tb;
  import ffs_pkg::*;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic rst_ring_n;
  logic core_rst_n;
  logic ring_rst_n;
  logic ring_sel;
  logic ring_in;
  logic ring_out;

  always #0.5 clk = ~clk;
  always #5.15 ring_clk = ~ring_clk;

  // sequencer ports
  logic        cfg_fetch;
  logic        cfg_valid;
  logic        cfg_eig_load;
  logic        frame_stored;
  logic        eig_valid;
  logic        err_restart_set;
  logic        tgt_release;
  logic        eig_in_use;
  logic        warp_start;
  logic        warp_mode;
  logic        first_step;
  logic [15:0] disp_scale;
  logic [15:0] disp_recip;
  logic        warp_done;
  logic        resample_start;
  logic [15:0] mean;
  logic        resample_done;
  logic        tgt_done;
  logic        xform_start;
  logic [1:0]  xform_pass;
  logic        xform_done;
  logic [6:0]  p1_rows;
  logic        phase_start;
  logic [15:0] phase_scale;
  logic        phase_done;
  logic        wka_wr_from_xform;
  logic        hgt_rd_for_phase;
  logic        cg_ingest;
  logic        cg_warp;
  logic        cg_resample;
  logic        cg_xform;
  logic        cg_divide;
  logic        cg_phase;
  logic        cfg_req;
  logic        cfg_ack;
  logic [3:0]  copy_steps;
  logic        copy_eig_load;
  logic [15:0] copy_disp_scale;
  logic [15:0] copy_phase_scale;
  logic        status_busy;
  logic        status_eig_valid;
  logic        status_err_restart;
  logic        status_err_no_eig;
  logic [15:0] status_frame_count;
  logic        ring_shift_out;

  ffs_reset_sync u_rst_core (.clk(clk), .rst_in_n(rst_n), .rst_out_n(core_rst_n));
  ffs_reset_sync u_rst_ring (.clk(ring_clk), .rst_in_n(rst_ring_n), .rst_out_n(ring_rst_n));

  assign ring_out = ring_shift_out & ring_rst_n;

  ffs_ring u_ring (
    .ring_clk           (ring_clk),
    .rst_n              (ring_rst_n),
    .ring_sel           (ring_sel),
    .ring_in            (ring_in),
    .ring_out           (ring_shift_out),
    .cfg_req            (cfg_req),
    .cfg_ack            (cfg_ack),
    .copy_steps         (copy_steps),
    .copy_eig_load      (copy_eig_load),
    .copy_disp_scale    (copy_disp_scale),
    .copy_phase_scale   (copy_phase_scale),
    .status_busy        (status_busy),
    .status_eig_valid   (status_eig_valid),
    .status_err_restart (status_err_restart),
    .status_err_no_eig  (status_err_no_eig),
    .status_frame_count (status_frame_count)
  );

  ffs_seq u_seq (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .tgt_valid          (1'b0),
    .ingest_active      (1'b0),
    .cfg_fetch          (cfg_fetch),
    .cfg_valid          (cfg_valid),
    .cfg_eig_load       (cfg_eig_load),
    .frame_stored       (frame_stored),
    .frame_mean         (16'h1234),
    .eig_valid          (eig_valid),
    .err_restart_set    (err_restart_set),
    .err_no_eig_set     (1'b0),
    .tgt_release        (tgt_release),
    .eig_in_use         (eig_in_use),
    .tgt_wr_idle        (1'b1),
    .eig_wr_idle        (1'b1),
    .wka_wr_idle        (1'b1),
    .wkb_wr_idle        (1'b1),
    .hgt_wr_idle        (1'b1),
    .warp_start         (warp_start),
    .warp_mode          (warp_mode),
    .first_step         (first_step),
    .disp_scale         (disp_scale),
    .disp_recip         (disp_recip),
    .warp_done          (warp_done),
    .resample_start     (resample_start),
    .mean               (mean),
    .resample_done      (resample_done),
    .rows_done          (7'd64),
    .tgt_done           (tgt_done),
    .xform_start        (xform_start),
    .xform_pass         (xform_pass),
    .xform_done         (xform_done),
    .p1_rows            (p1_rows),
    .phase_start        (phase_start),
    .phase_scale        (phase_scale),
    .phase_done         (phase_done),
    .wka_wr_from_xform  (wka_wr_from_xform),
    .hgt_rd_for_phase   (hgt_rd_for_phase),
    .cg_ingest          (cg_ingest),
    .cg_warp            (cg_warp),
    .cg_resample        (cg_resample),
    .cg_xform           (cg_xform),
    .cg_divide          (cg_divide),
    .cg_phase           (cg_phase),
    .cfg_req            (cfg_req),
    .cfg_ack            (cfg_ack),
    .ring_up            (ring_rst_n),
    .copy_steps         (copy_steps),
    .copy_eig_load      (copy_eig_load),
    .copy_disp_scale    (copy_disp_scale),
    .copy_phase_scale   (copy_phase_scale),
    .status_busy        (status_busy),
    .status_eig_valid   (status_eig_valid),
    .status_err_restart (status_err_restart),
    .status_err_no_eig  (status_err_no_eig),
    .status_frame_count (status_frame_count)
  );

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $display("ERROR at %0t: %s", $time, what);
  endtask

  // Units played by the bench: each answers its start after a fixed time,
  // and keeps its done high until the next start, as a gated unit would.
  int warp_left = -1;
  int resample_left = -1;
  int xform_left = -1;
  int phase_left = -1;
  int cycle = 0;
  string passes = "";
  int releases = 0;
  int cfg_valids = 0;
  logic last_eig_load;
  int eig_free_step = -1;
  int steps_seen = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    tgt_done <= 1'b0;
    if (warp_start) begin
      warp_left <= 40;
      warp_done <= 1'b0;
      passes = {passes, warp_mode ? "W5" : (first_step ? "W1f" : "W1")};
      if (!warp_mode) steps_seen++;
    end else if (warp_left == 0) begin
      warp_done <= 1'b1;
      warp_left <= -1;
    end else if (warp_left > 0) begin
      warp_left <= warp_left - 1;
    end
    if (resample_start) begin
      resample_left <= 60;
      resample_done <= 1'b0;
    end else if (resample_left == 0) begin
      resample_done <= 1'b1;
      resample_left <= -1;
    end else if (resample_left > 0) begin
      resample_left <= resample_left - 1;
      if (resample_left == 20) tgt_done <= 1'b1;
    end
    if (xform_start) begin
      xform_left <= 70;
      xform_done <= 1'b0;
      passes = {passes, $sformatf("X%0d", xform_pass + 2)};
      if (xform_pass == XFORM_P3 && !wka_wr_from_xform) fail("P3 without the WKA write port");
    end else if (xform_left == 0) begin
      xform_done <= 1'b1;
      xform_left <= -1;
    end else if (xform_left > 0) begin
      xform_left <= xform_left - 1;
    end
    if (phase_start) begin
      phase_left <= 30;
      phase_done <= 1'b0;
      passes = {passes, "P6"};
      if (!hgt_rd_for_phase) fail("P6 without the HGT read port");
    end else if (phase_left == 0) begin
      phase_done <= 1'b1;
      phase_left <= -1;
    end else if (phase_left > 0) begin
      phase_left <= phase_left - 1;
    end
    if (tgt_release) releases <= releases + 1;
    if (cfg_valid) begin
      cfg_valids <= cfg_valids + 1;
      last_eig_load <= cfg_eig_load;
    end
    if ((warp_start && !cg_warp) || (xform_start && !cg_xform) || (phase_start && !cg_phase) ||
        (resample_start && !cg_resample)) begin
      fail("start with a closed clock gate");
    end
  end

  // Ring host: shift a word in with the given number of edges, return the status read
  task automatic ring_frame(input logic [39:0] word, input int edges, output logic [39:0] status);
    @(negedge ring_clk);
    status = '0;
    status[39] = ring_out;
    for (int k = 0; k < edges; k++) begin
      ring_sel = 1'b1;
      ring_in = (k < 40) ? word[39 - k] : 1'b0;
      @(negedge ring_clk);
      if (k < 39) status[38 - k] = ring_out;
    end
    ring_sel = 1'b0;
    ring_in = 1'b0;
    @(negedge ring_clk);
    @(negedge ring_clk);
  endtask

  function automatic logic [39:0] config_word(input logic [3:0] steps, input logic eig_load,
                                              input logic [15:0] disp, input logic [15:0] phase);
    return {steps, eig_load, 3'b000, disp, phase};
  endfunction

  // Fetch a frame's configuration as the ingest does
  task automatic fetch(output logic eig_load);
    int count_before = cfg_valids;
    int waited = 0;
    @(negedge clk);
    cfg_fetch = 1'b1;
    @(negedge clk);
    cfg_fetch = 1'b0;
    while (cfg_valids == count_before && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (cfg_valids == count_before) fail("no configuration for the frame");
    eig_load = last_eig_load;
  endtask

  task automatic wait_ns(input int n);
    #(n * 1ns);
  endtask

  // One solve, checking its passes, divider and release
  task automatic run_solve(input int steps, input logic [15:0] disp, input logic [15:0] phase);
    string want = "";
    int waited = 0;
    logic [15:0] d;
    logic [15:0] count_start = u_seq.frame_count;
    passes = "";
    releases = 0;
    steps_seen = 0;
    @(negedge clk);
    frame_stored = 1'b1;
    @(negedge clk);
    frame_stored = 1'b0;
    while (u_seq.frame_count == count_start && waited < 20000) begin
      @(negedge clk);
      waited++;
      if (warp_start && warp_mode == 1'b0 && steps_seen == 0) begin
        d = (disp < 16'h0100) ? 16'h0100 : disp;
        if (disp_scale !== d) fail($sformatf("disp_scale %h for %h", disp_scale, disp));
        if (disp_recip !== 16'((1 << 23) / d)) fail($sformatf("disp_recip %h for %h", disp_recip, d));
        if (phase_scale !== phase) fail("phase_scale not from the copy");
        if (mean !== 16'h1234) fail("mean not taken");
      end
      if (!eig_in_use && eig_free_step < 0 && status_busy) eig_free_step = steps_seen;
    end
    for (int s = 0; s < steps; s++) begin
      want = {want, (s == 0) ? "W1f" : "W1", "X2X3X4W5X5"};
    end
    want = {want, "P6"};
    if (passes != want) fail($sformatf("passes %s, want %s", passes, want));
    if (releases != 1) fail($sformatf("%0d target releases", releases));
    wait_ns(5);
  endtask

  initial begin
    logic [39:0] status;
    logic eig_load;
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    ring_sel = 1'b0;
    ring_in = 1'b0;
    cfg_fetch = 1'b0;
    frame_stored = 1'b0;
    eig_valid = 1'b0;
    err_restart_set = 1'b0;
    warp_done = 1'b0;
    resample_done = 1'b0;
    xform_done = 1'b0;
    phase_done = 1'b0;
    wait_ns(30);
    if (ring_out !== 1'b0) fail("ring_out high in reset");
    rst_n = 1'b1;
    rst_ring_n = 1'b1;
    wait_ns(300);

    // Status after reset; a frame of zeros has STEPS = 0 and only sets err_ring
    ring_frame('0, 40, status);
    if (status !== 40'h0) fail($sformatf("status after reset %h", status));
    ring_frame(config_word(4'd4, 1'b0, 16'h2000, 16'h0100), 40, status);
    if (status[35] !== 1'b1) fail("err_ring not set by STEPS = 0");

    // Wrong lengths change nothing
    ring_frame(config_word(4'd9, 1'b1, 16'h1111, 16'h2222), 39, status);
    ring_frame(config_word(4'd9, 1'b1, 16'h1111, 16'h2222), 41, status);
    fetch(eig_load);
    if (eig_load !== 1'b0 || u_seq.cfg_steps !== 4'd4 || u_seq.cfg_disp_scale !== 16'h2000) begin
      fail("short or long frame changed the configuration");
    end

    // A good frame, fetched by the next frame's exchange
    ring_frame(config_word(4'd2, 1'b1, 16'h0456, 16'h0321), 40, status);
    fetch(eig_load);
    if (eig_load !== 1'b1 || u_seq.cfg_steps !== 4'd2 || u_seq.cfg_phase_scale !== 16'h0321) begin
      fail("configuration not fetched");
    end

    // Status changes reach the ring without a frame
    eig_valid = 1'b1;
    @(negedge clk);
    err_restart_set = 1'b1;
    @(negedge clk);
    err_restart_set = 1'b0;
    wait_ns(200);
    ring_frame(config_word(4'd2, 1'b0, 16'h0456, 16'h0321), 40, status);
    if (status[39:35] !== 5'b01101) fail($sformatf("status %h after eig_valid and restart", status));

    // Two solves; the divider clamps small scales
    run_solve(2, 16'h0456, 16'h0321);
    if (eig_free_step != 2) fail($sformatf("EIG free after step %0d", eig_free_step));
    ring_frame(config_word(4'd3, 1'b0, 16'h0080, 16'h0100), 40, status);
    fetch(eig_load);
    run_solve(3, 16'h0080, 16'h0100);
    wait_ns(300);
    ring_frame(config_word(4'd3, 1'b0, 16'h0080, 16'h0100), 40, status);
    if (status[31:16] !== 16'd2 || status[39] !== 1'b0) fail($sformatf("status %h after two solves", status));

    // A ring reset alone restores the defaults and keeps the core's status
    rst_ring_n = 1'b0;
    wait_ns(3);
    if (ring_out !== 1'b0) fail("ring_out not low at once in ring reset");
    wait_ns(40);
    rst_ring_n = 1'b1;
    wait_ns(50);
    fetch(eig_load);
    if (u_seq.cfg_steps !== 4'd4 || u_seq.cfg_disp_scale !== 16'h2000) fail("ring reset kept the configuration");
    ring_frame(config_word(4'd5, 1'b0, 16'h0777, 16'h0100), 40, status);
    if (status[35] !== 1'b0 || status[31:16] !== 16'd2) fail($sformatf("status %h after ring reset", status));

    // A core reset alone fetches the ring's configuration when it ends
    rst_n = 1'b0;
    eig_valid = 1'b0;
    wait_ns(20);
    rst_n = 1'b1;
    wait_ns(400);
    if (u_seq.cfg_steps !== 4'd5 || u_seq.cfg_disp_scale !== 16'h0777) fail("core reset did not refetch");
    ring_frame(config_word(4'd5, 1'b0, 16'h0777, 16'h0100), 40, status);
    if (status[39:36] !== 4'b0000 || status[31:16] !== 16'd0) fail($sformatf("status %h after core reset", status));

    // Either reset cutting an exchange: the frame still gets its configuration
    for (int trial = 0; trial < 40; trial++) begin
      fork
        fetch(eig_load);
        begin
          #((2 + trial) * 1ns);
          if (trial % 2 == 0) begin
            rst_ring_n = 1'b0;
            #(7 * 1ns + trial * 0.3ns);
            rst_ring_n = 1'b1;
          end
        end
      join
      if (eig_load !== 1'b0) fail("frame configuration wrong after a ring reset");
    end
    for (int trial = 0; trial < 20; trial++) begin
      @(negedge clk);
      cfg_fetch = 1'b1;
      @(negedge clk);
      cfg_fetch = 1'b0;
      #((trial * 3 + 1) * 1ns);
      rst_n = 1'b0;
      #(3ns);
      rst_n = 1'b1;
      wait_ns(150);
      fetch(eig_load);
    end

    wait_ns(100);
    if (errors == 0) begin
      $display("control_tb: UNIT PASS");
    end else begin
      $display("control_tb: UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("control_tb: UNIT FAIL (watchdog)");
    $finish;
  end

endmodule
