// Unit bench of ffs_ingest: log conversion against the model for all 65,536
// inputs, frame means, and the frame rules of the target port. The sequencer
// is played by the bench.
`timescale 1ns/1ps
module ingest_tb;
  import ffs_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         tgt_valid;
  logic         tgt_first;
  logic [63:0]  tgt_data;
  logic         tgt_ready;
  logic         cfg_fetch;
  logic         cfg_valid;
  logic         cfg_eig_load;
  logic         tgt_release;
  logic         eig_in_use;
  logic         active;
  logic         frame_stored;
  logic [15:0]  frame_mean;
  logic         eig_valid;
  logic         err_restart_set;
  logic         err_no_eig_set;
  logic         tgt_wr_en;
  logic [1:0]   tgt_wr_macro;
  logic [7:0]   tgt_wr_addr;
  logic [127:0] tgt_wr_data;
  logic         eig_wr_en;
  logic [1:0]   eig_wr_macro;
  logic [7:0]   eig_wr_addr;
  logic [127:0] eig_wr_data;

  always #0.5 clk = ~clk;

  // The ingest runs behind its clock gate, as in the top
  logic gclk;

  ffs_clock_gate u_cg (
    .clk         (clk),
    .enable      (active | tgt_valid | ~rst_n),
    .test_enable (1'b0),
    .gclk        (gclk)
  );

  ffs_ingest dut (
    .clk (gclk),
    .*
  );

  // model tables
  logic [15:0] log_table [65536];
  logic [15:0] means [8];

  int errors = 0;
  int fetches = 0;
  int restarts = 0;
  int no_eigs = 0;
  int stored = 0;
  int tgt_writes = 0;
  int eig_writes = 0;
  int wr_gap = 100;
  int last_wr = 0;
  int cycle = 0;
  bit next_eig_load = 1'b0;
  int cfg_wait = -1;

  logic [127:0] tgt_mem [4][256];
  logic [127:0] eig_mem [4][256];

  task automatic fail(input string what);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, what);
  endtask

  // sequencer stand-in: answers a fetch after 12 to 60 cycles
  always @(posedge clk) begin
    cycle <= cycle + 1;
    cfg_valid <= 1'b0;
    if (cfg_fetch) begin
      fetches <= fetches + 1;
      cfg_wait <= $urandom_range(60, 12);
    end else if (cfg_wait == 0) begin
      cfg_valid <= 1'b1;
      cfg_eig_load <= next_eig_load;
      cfg_wait <= -1;
    end else if (cfg_wait > 0) begin
      cfg_wait <= cfg_wait - 1;
    end
    if (err_restart_set) restarts <= restarts + 1;
    if (err_no_eig_set) no_eigs <= no_eigs + 1;
    if (frame_stored) stored <= stored + 1;
    if (tgt_wr_en) begin
      tgt_mem[tgt_wr_macro][tgt_wr_addr] <= tgt_wr_data;
      tgt_writes <= tgt_writes + 1;
    end
    if (eig_wr_en) begin
      eig_mem[eig_wr_macro][eig_wr_addr] <= eig_wr_data;
      eig_writes <= eig_writes + 1;
    end
    if (tgt_wr_en || eig_wr_en) begin
      if (cycle - last_wr < 2) fail("two writes to a group within two cycles");
      last_wr <= cycle;
    end
    if (tgt_wr_en && eig_wr_en) fail("write to both groups");
  end

  // Frame contents: source 0 to 7 is the log test, 8 and up are hashed points
  function automatic logic [15:0] point(input int source, input int index);
    if (source < 8) begin
      return 16'(source * 8192 + index);
    end
    return 16'((index * 40503 + source * 7919) ^ (index >> 3));
  endfunction

  function automatic logic [63:0] beat_data(input int source, input int beat);
    return {point(source, 4 * beat + 3), point(source, 4 * beat + 2),
            point(source, 4 * beat + 1), point(source, 4 * beat)};
  endfunction

  // Send beats from..to-1 of a frame; beat 0 carries tgt_first
  task automatic send(input int source, input int from, input int to, input int idle_pct);
    int beat = from;
    while (beat < to) begin
      @(negedge clk);
      tgt_valid = ($urandom_range(99) >= idle_pct);
      tgt_first = (beat == 0);
      tgt_data = beat_data(source, beat);
      if (tgt_valid && tgt_ready) beat++;
      @(posedge clk);
    end
    @(negedge clk);
    tgt_valid = 1'b0;
    tgt_first = 1'b0;
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic check_tgt(input int source, input bit logged);
    for (int y = 0; y < 64; y++) begin
      for (int x = 0; x < 128; x++) begin
        logic [127:0] word;
        logic [15:0] got;
        logic [15:0] want;
        word = tgt_mem[row_macro(7'(x), 6'(y))][row_addr(7'(x), 6'(y))];
        got = word[16 * row_slot(7'(x)) +: 16];
        want = logged ? log_table[point(source, 128 * y + x)] : point(source, 128 * y + x);
        if (got !== want) begin
          fail($sformatf("TGT (%0d,%0d) of source %0d is %h, want %h", x, y, source, got, want));
          return;
        end
      end
    end
  endtask

  task automatic check_eig(input int source);
    for (int y = 0; y < 64; y++) begin
      for (int x = 0; x < 128; x++) begin
        logic [127:0] word;
        logic [15:0] got;
        word = eig_mem[row_macro(7'(x), 6'(y))][row_addr(7'(x), 6'(y))];
        got = word[16 * row_slot(7'(x)) +: 16];
        if (got !== point(source, 128 * y + x)) begin
          fail($sformatf("EIG (%0d,%0d) is %h, want %h", x, y, got, point(source, 128 * y + x)));
          return;
        end
      end
    end
  endtask

  // A stored target frame holds tgt_ready low until the release
  task automatic finish_target(input int source, input bit check_mean);
    int waited = 0;
    while (stored == 0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (stored == 0) fail("frame never stored");
    stored = 0;
    if (check_mean && frame_mean !== means[source]) begin
      fail($sformatf("mean of source %0d is %h, want %h", source, frame_mean, means[source]));
    end
    check_tgt(source, 1'b1);
    repeat (300) begin
      @(negedge clk);
      if (tgt_ready) fail("tgt_ready high before the release");
    end
    @(negedge clk);
    tgt_release = 1'b1;
    @(negedge clk);
    tgt_release = 1'b0;
    @(negedge clk);
    if (!tgt_ready) fail("tgt_ready low after the release");
  endtask

  initial begin
    string dir;
    if (!$value$plusargs("vectors=%s", dir)) dir = "build/top/units";
    $readmemh({dir, "/log.hex"}, log_table);
    $readmemh({dir, "/means.hex"}, means);
    rst_n = 1'b0;
    tgt_valid = 1'b0;
    tgt_first = 1'b0;
    tgt_data = '0;
    tgt_release = 1'b0;
    eig_in_use = 1'b0;
    cfg_eig_load = 1'b0;
    wait_cycles(5);
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(10);
    if (!tgt_ready) fail("tgt_ready low while idle after reset");

    // Beats outside a frame are taken and dropped
    send(9, 5, 40, 20);
    wait_cycles(20);
    if (fetches != 0 || tgt_writes != 0 || eig_writes != 0) fail("beats outside a frame were used");

    // A target frame before any grid is dropped
    next_eig_load = 1'b0;
    send(9, 0, 2048, 10);
    wait_cycles(30);
    if (no_eigs != 1 || tgt_writes != 0) fail("frame without a grid was not dropped");
    if (!tgt_ready) fail("tgt_ready low after a dropped frame");

    // Eigenvalue frame, held while a solve still reads EIG
    next_eig_load = 1'b1;
    eig_in_use = 1'b1;
    fork
      send(10, 0, 2048, 5);
      begin
        while (fetches == 0 || cfg_wait >= 0 || !cfg_valid) @(posedge clk);
        repeat (200) begin
          @(negedge clk);
          if (tgt_ready) fail("eigenvalue frame taken while EIG is in use");
        end
        eig_in_use = 1'b0;
        wait_cycles(3);
        if (eig_valid) fail("eig_valid still set while the grid is written");
      end
    join
    wait_cycles(20);
    if (!eig_valid) fail("eig_valid not set after the eigenvalue frame");
    if (tgt_writes != 0 || eig_writes != 1024) fail($sformatf("eigenvalue frame wrote %0d words", eig_writes));
    check_eig(10);

    // Eight target frames cover every luminance
    next_eig_load = 1'b0;
    for (int source = 0; source < 8; source++) begin
      send(source, 0, 2048, (source % 3) * 15);
      finish_target(source, 1'b1);
    end
    if (tgt_writes != 8192) fail($sformatf("target frames wrote %0d words", tgt_writes));

    // A tgt_first inside a frame restarts it
    send(11, 0, 700, 10);
    send(5, 0, 2048, 10);
    finish_target(5, 1'b1);
    if (restarts != 1) fail("restart not flagged");

    // A restarted eigenvalue frame leaves the grid invalid until one completes
    next_eig_load = 1'b1;
    send(12, 0, 300, 0);
    wait_cycles(10);
    if (eig_valid) fail("eig_valid set during an eigenvalue frame");
    send(13, 0, 2048, 0);
    wait_cycles(20);
    if (!eig_valid || restarts != 2) fail("restarted eigenvalue frame");
    check_eig(13);

    wait_cycles(20);
    if (active) fail("ingest active when idle");
    if (errors == 0) begin
      $display("ingest_tb: UNIT PASS");
    end else begin
      $display("ingest_tb: UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("ingest_tb: UNIT FAIL (watchdog)");
    $finish;
  end

endmodule
