`timescale 1ns / 1ps

// P1 unit bench, where +gate_pct=N blocks the point handshake in N% of cycles
module ffs_p1_tb;
  import ffs_pkg::*;

  localparam string DIR = "build/p1";

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // pass control
  logic        start;
  logic        first_step;
  logic [15:0] disp_scale;
  logic [15:0] mean;
  logic        warp_done;
  logic        res_done;
  logic [6:0]  rows_done;
  logic        tgt_done;

  // point stream, with the bench's gate in the middle
  logic                   warp_pt_valid;
  logic                   warp_pt_ready;
  logic                   res_pt_valid;
  logic                   res_pt_ready;
  logic [6:0]             pt_x;
  logic [5:0]             pt_y;
  logic [LANES-1:0][12:0] pt_px;
  logic [LANES-1:0][11:0] pt_py;
  logic [LANES-1:0][17:0] pt_dl;
  logic                   gate;

  assign res_pt_valid = warp_pt_valid && gate;
  assign warp_pt_ready = res_pt_ready && gate;

  // memories
  logic                  hgt_rd_en;
  logic [1:0]            hgt_rd_macro;
  logic [7:0]            hgt_rd_addr;
  logic                  hgt_rd_valid;
  logic [127:0]          hgt_rd_data;
  logic                  hgt_wr_en;
  logic [1:0]            hgt_wr_macro;
  logic [7:0]            hgt_wr_addr;
  logic [127:0]          hgt_wr_data;
  logic [3:0]            tgt_rd_en;
  logic [3:0][7:0]       tgt_rd_addr;
  logic [3:0]            tgt_rd_valid;
  logic [3:0][127:0]     tgt_rd_data;
  logic                  wka_wr_en;
  logic [1:0]            wka_wr_macro;
  logic [7:0]            wka_wr_addr;
  logic [127:0]          wka_wr_data;

  ffs_warp u_warp (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .mode(1'b0),
    .first_step(first_step),
    .disp_scale(disp_scale),
    .disp_recip(16'h1234),
    .done(warp_done),
    .hgt_rd_en(hgt_rd_en),
    .hgt_rd_macro(hgt_rd_macro),
    .hgt_rd_addr(hgt_rd_addr),
    .hgt_rd_valid(hgt_rd_valid),
    .hgt_rd_data(hgt_rd_data),
    .hgt_wr_en(hgt_wr_en),
    .hgt_wr_macro(hgt_wr_macro),
    .hgt_wr_addr(hgt_wr_addr),
    .hgt_wr_data(hgt_wr_data),
    .pt_valid(warp_pt_valid),
    .pt_ready(warp_pt_ready),
    .pt_x(pt_x),
    .pt_y(pt_y),
    .pt_px(pt_px),
    .pt_py(pt_py),
    .pt_dl(pt_dl),
    .corr_valid(1'b0),
    .corr('0),
    .corr_x('0),
    .corr_y('0)
  );

  ffs_resample u_resample (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .first_step(first_step),
    .mean(mean),
    .done(res_done),
    .rows_done(rows_done),
    .tgt_done(tgt_done),
    .pt_valid(res_pt_valid),
    .pt_ready(res_pt_ready),
    .pt_x(pt_x),
    .pt_y(pt_y),
    .pt_px(pt_px),
    .pt_py(pt_py),
    .pt_dl(pt_dl),
    .tgt_rd_en(tgt_rd_en),
    .tgt_rd_addr(tgt_rd_addr),
    .tgt_rd_valid(tgt_rd_valid),
    .tgt_rd_data(tgt_rd_data),
    .wka_wr_en(wka_wr_en),
    .wka_wr_macro(wka_wr_macro),
    .wka_wr_addr(wka_wr_addr),
    .wka_wr_data(wka_wr_data)
  );

  height_bank_model u_hgt (
    .clk(clk),
    .rst_n(rst_n),
    .rd_en(hgt_rd_en),
    .rd_macro(hgt_rd_macro),
    .rd_addr(hgt_rd_addr),
    .rd_valid(hgt_rd_valid),
    .rd_data(hgt_rd_data),
    .wr_en(hgt_wr_en),
    .wr_macro(hgt_wr_macro),
    .wr_addr(hgt_wr_addr),
    .wr_data(hgt_wr_data)
  );

  target_bank_model u_tgt (
    .clk(clk),
    .rst_n(rst_n),
    .rd_en(tgt_rd_en),
    .rd_addr(tgt_rd_addr),
    .rd_valid(tgt_rd_valid),
    .rd_data(tgt_rd_data)
  );

  // control outputs, memory enables and addresses are never unknown
  always @(posedge clk) begin
    if (rst_n && $isunknown({warp_pt_valid, res_pt_ready, warp_done, res_done, rows_done, tgt_done, hgt_rd_en, hgt_rd_macro, hgt_rd_addr, hgt_wr_en, hgt_wr_macro, hgt_wr_addr, tgt_rd_en, tgt_rd_addr, wka_wr_en, wka_wr_macro, wka_wr_addr})) begin
      $error("unknown control output or memory address");
    end
  end

  // work buffer A and what the bench counts
  logic [127:0] wka [4][256];
  logic [127:0] expected [1024];
  logic [31:0]  param [4];
  logic [31:0]  count [1];
  int           gate_pct;
  int           cycles;
  int           stalls;
  int           wka_writes;
  int           wka_gap;
  int           close_writes;
  int           row_words [64];
  int           tgt_done_count;
  int           tgt_done_cycle;
  int           last_tgt_read;
  int           rows_seen;
  int           errors;
  logic         running;

  always @(posedge clk) begin
    gate <= ($urandom % 100) >= gate_pct;
    if (running) begin
      cycles <= cycles + 1;
      if (!res_pt_ready) begin
        stalls <= stalls + 1;
      end
      if (|tgt_rd_en) begin
        last_tgt_read <= cycles;
      end
      if (tgt_done) begin
        tgt_done_count <= tgt_done_count + 1;
        tgt_done_cycle <= cycles;
      end
    end
    if (wka_wr_en) begin
      wka[wka_wr_macro][wka_wr_addr] <= wka_wr_data;
      wka_writes <= wka_writes + 1;
      row_words[2 * int'(wka_wr_addr[7:3]) + int'(wka_wr_macro[1])] <= row_words[2 * int'(wka_wr_addr[7:3]) + int'(wka_wr_macro[1])] + 1;
      if (wka_gap < 2) begin
        close_writes <= close_writes + 1;
      end
      wka_gap <= 1;
    end else begin
      wka_gap <= wka_gap + 1;
    end

    // a row counts as done only once all its words are written
    if (running && !start && int'(rows_done) != rows_seen) begin
      if (int'(rows_done) != rows_seen + 1) begin
        $error("rows_done jumped from %0d to %0d", rows_seen, rows_done);
      end else if (row_words[rows_seen] != 16) begin
        $error("row %0d counted done with %0d words written", rows_seen, row_words[rows_seen]);
      end
      rows_seen <= int'(rows_done);
    end
  end

  task automatic run_case(input int index);
    string prefix;
    int    mismatches;

    prefix = $sformatf("%s/p1_%0d", DIR, index);
    u_tgt.load({prefix, "_tgt.hex"});
    u_hgt.load({prefix, "_hgt.hex"});
    $readmemh({prefix, "_exp.hex"}, expected);
    $readmemh({prefix, "_param.hex"}, param);
    for (int m = 0; m < 4; m++) begin
      for (int a = 0; a < 256; a++) begin
        wka[m][a] = 'x;
      end
    end
    for (int r = 0; r < 64; r++) begin
      row_words[r] = 0;
    end

    @(negedge clk);
    first_step = param[0][0];
    disp_scale = param[1][15:0];
    mean = param[2][15:0];
    cycles = 0;
    stalls = 0;
    wka_writes = 0;
    close_writes = 0;
    tgt_done_count = 0;
    rows_seen = 0;
    u_hgt.reads = 0;
    start = 1'b1;
    running = 1'b1;
    @(negedge clk);
    start = 1'b0;
    fork
      begin
        wait (res_done);
      end
      begin
        repeat (100000) @(negedge clk);
        $error("p1_%0d: no done", index);
      end
    join_any
    disable fork;
    @(negedge clk);
    running = 1'b0;

    mismatches = 0;
    for (int m = 0; m < 4; m++) begin
      for (int a = 0; a < 256; a++) begin
        if (wka[m][a] !== expected[m * 256 + a]) begin
          if (mismatches < 5) begin
            $display("p1_%0d: WKA macro %0d word %0d is %h, expected %h", index, m, a, wka[m][a], expected[m * 256 + a]);
          end
          mismatches++;
        end
      end
    end
    if (mismatches != 0) begin
      $error("p1_%0d: %0d residual words differ", index, mismatches);
      errors++;
    end
    if (stalls != int'(param[3])) begin
      $error("p1_%0d: %0d stalls, model %0d", index, stalls, param[3]);
      errors++;
    end
    if (wka_writes != 1024 || close_writes != 0) begin
      $error("p1_%0d: %0d WKA writes, %0d closer than two cycles", index, wka_writes, close_writes);
      errors++;
    end
    if (rows_done != 7'd64 || tgt_done_count != 1 || tgt_done_cycle != last_tgt_read + 1) begin
      $error("p1_%0d: rows_done %0d, tgt_done %0d times", index, rows_done, tgt_done_count);
      errors++;
    end
    if (gate_pct == 0 && cycles > 4096 + stalls + 24) begin
      $error("p1_%0d: %0d cycles for %0d stalls", index, cycles, stalls);
      errors++;
    end
    if (first_step && u_hgt.reads != 0) begin
      $error("p1_%0d: %0d height reads in the first step", index, u_hgt.reads);
      errors++;
    end
    $display("p1_%0d: first_step=%0d stalls=%0d (model %0d) cycles=%0d mismatches=%0d", index, first_step,
             stalls, param[3], cycles, mismatches);
  endtask

  // the warper must have finished with the resampler
  int warp_done_count;

  always @(posedge clk) begin
    if (start) begin
      warp_done_count <= 0;
    end else if (warp_done) begin
      warp_done_count <= warp_done_count + 1;
    end
  end

  initial begin
    if (!$value$plusargs("gate_pct=%d", gate_pct)) begin
      gate_pct = 0;
    end
    errors = 0;
    running = 1'b0;
    start = 1'b0;
    first_step = 1'b0;
    disp_scale = '0;
    mean = '0;
    wka_gap = 100;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    $readmemh({DIR, "/p1_count.hex"}, count);

    // a reset in mid-pass, under back-pressure, then every case from clean
    u_tgt.load({DIR, "/p1_3_tgt.hex"});
    u_hgt.load({DIR, "/p1_3_hgt.hex"});
    disp_scale = 16'h9abc;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (1500 + $urandom % 100) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    wka_gap = 100;

    for (int i = 0; i < int'(count[0]); i++) begin
      run_case(i);
      if (warp_done_count != 1) begin
        $error("p1_%0d: warper done %0d times", i, warp_done_count);
        errors++;
      end
      repeat (5) @(negedge clk);
    end
    if (errors == 0) begin
      $display("P1 PASS gate_pct=%0d", gate_pct);
    end else begin
      $display("P1 FAIL gate_pct=%0d errors=%0d", gate_pct, errors);
    end
    $finish;
  end

endmodule
