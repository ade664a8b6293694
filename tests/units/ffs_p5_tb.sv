`timescale 1ns / 1ps

// P5 unit bench, where +gap_pct=N leaves N% of cycles without a correction
module ffs_p5_tb;
  import ffs_pkg::*;

  localparam string DIR = "build/p1";

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  logic                   start;
  logic                   first_step;
  logic [15:0]            disp_recip;
  logic                   done;
  logic                   hgt_rd_en;
  logic [1:0]             hgt_rd_macro;
  logic [7:0]             hgt_rd_addr;
  logic                   hgt_rd_valid;
  logic [127:0]           hgt_rd_data;
  logic                   hgt_wr_en;
  logic [1:0]             hgt_wr_macro;
  logic [7:0]             hgt_wr_addr;
  logic [127:0]           hgt_wr_data;
  logic                   pt_valid;
  logic [6:0]             pt_x;
  logic [5:0]             pt_y;
  logic [LANES-1:0][12:0] pt_px;
  logic [LANES-1:0][11:0] pt_py;
  logic [LANES-1:0][17:0] pt_dl;
  logic                   corr_valid;
  logic [LANES-1:0][15:0] corr;
  logic [6:0]             corr_x;
  logic [5:0]             corr_y;

  ffs_warp u_warp (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .mode(1'b1),
    .first_step(first_step),
    .disp_scale(16'h2000),
    .disp_recip(disp_recip),
    .done(done),
    .hgt_rd_en(hgt_rd_en),
    .hgt_rd_macro(hgt_rd_macro),
    .hgt_rd_addr(hgt_rd_addr),
    .hgt_rd_valid(hgt_rd_valid),
    .hgt_rd_data(hgt_rd_data),
    .hgt_wr_en(hgt_wr_en),
    .hgt_wr_macro(hgt_wr_macro),
    .hgt_wr_addr(hgt_wr_addr),
    .hgt_wr_data(hgt_wr_data),
    .pt_valid(pt_valid),
    .pt_ready(1'b1),
    .pt_x(pt_x),
    .pt_y(pt_y),
    .pt_px(pt_px),
    .pt_py(pt_py),
    .pt_dl(pt_dl),
    .corr_valid(corr_valid),
    .corr(corr),
    .corr_x(corr_x),
    .corr_y(corr_y)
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

  // control outputs, memory enables and addresses are never unknown
  always @(posedge clk) begin
    if (rst_n && $isunknown({done, pt_valid, hgt_rd_en, hgt_rd_macro, hgt_rd_addr, hgt_wr_en, hgt_wr_macro, hgt_wr_addr})) begin
      $error("unknown control output or memory address");
    end
  end

  logic [127:0] expected [1024];
  logic [31:0]  beats [4096];
  logic [31:0]  param [2];
  logic [31:0]  count [1];
  int           gap_pct;
  int           errors;
  int           done_count;
  int           last_write;
  int           done_cycle;
  int           cycle;
  int           pt_seen;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (hgt_wr_en) begin
      last_write <= cycle;
    end
    if (done) begin
      done_count <= done_count + 1;
      done_cycle <= cycle;
    end
    if (pt_valid) begin
      pt_seen <= pt_seen + 1;
    end
  end

  task automatic run_case(input int index);
    string prefix;
    int    mismatches;
    int    start_cycle;

    prefix = $sformatf("%s/p5_%0d", DIR, index);
    u_hgt.load({prefix, "_hgt.hex"});
    $readmemh({prefix, "_exp.hex"}, expected);
    $readmemh({prefix, "_corr.hex"}, beats);
    $readmemh({prefix, "_param.hex"}, param);

    @(negedge clk);
    first_step = param[0][0];
    disp_recip = param[1][15:0];
    done_count = 0;
    u_hgt.reads = 0;
    u_hgt.writes = 0;
    u_hgt.close_writes = 0;
    start_cycle = cycle;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    // corrections may begin four cycles after start
    repeat (3 + $urandom % 4) @(negedge clk);

    // lane l is (corr_x, corr_y + l), x ascending per row pair
    for (int b = 0; b < 4096; b++) begin
      while (($urandom % 100) < gap_pct) begin
        @(negedge clk);
      end
      corr_valid = 1'b1;
      corr_x = 7'(b % 128);
      corr_y = 6'(2 * (b / 128));
      corr[0] = beats[b][15:0];
      corr[1] = beats[b][31:16];
      @(negedge clk);
      corr_valid = 1'b0;
      corr_x = 'x;
      corr_y = 'x;
      corr = 'x;
    end
    fork
      begin
        wait (done_count != 0);
      end
      begin
        repeat (1000) @(negedge clk);
        $error("p5_%0d: no done", index);
      end
    join_any
    disable fork;
    repeat (10) @(negedge clk);

    mismatches = 0;
    for (int m = 0; m < 4; m++) begin
      for (int a = 0; a < 256; a++) begin
        if (u_hgt.word(m, a) !== expected[m * 256 + a]) begin
          if (mismatches < 5) begin
            $display("p5_%0d: HGT macro %0d word %0d is %h, expected %h", index, m, a, u_hgt.word(m, a),
                     expected[m * 256 + a]);
          end
          mismatches++;
        end
      end
    end
    if (mismatches != 0) begin
      $error("p5_%0d: %0d height words differ", index, mismatches);
      errors++;
    end
    if (u_hgt.writes != 1024 || u_hgt.close_writes != 0 || u_hgt.pending() != 0) begin
      $error("p5_%0d: %0d writes, %0d closer than two cycles", index, u_hgt.writes, u_hgt.close_writes);
      errors++;
    end
    if (u_hgt.reads != (first_step ? 0 : 1024)) begin
      $error("p5_%0d: %0d height reads", index, u_hgt.reads);
      errors++;
    end
    if (done_count != 1 || done_cycle != last_write + 1) begin
      $error("p5_%0d: done %0d times, at %0d after the last write at %0d", index, done_count, done_cycle, last_write);
      errors++;
    end
    $display("p5_%0d: first_step=%0d recip=%h cycles=%0d mismatches=%0d", index, first_step, disp_recip,
             done_cycle - start_cycle, mismatches);
  endtask

  initial begin
    if (!$value$plusargs("gap_pct=%d", gap_pct)) begin
      gap_pct = 0;
    end
    errors = 0;
    cycle = 0;
    pt_seen = 0;
    start = 1'b0;
    first_step = 1'b0;
    disp_recip = '0;
    corr_valid = 1'b0;
    corr = '0;
    corr_x = '0;
    corr_y = '0;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    $readmemh({DIR, "/p5_count.hex"}, count);

    // a reset in mid-pass, then every case from clean
    u_hgt.load({DIR, "/p5_1_hgt.hex"});
    disp_recip = 16'h1000;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (3) @(negedge clk);
    for (int b = 0; b < 700; b++) begin
      corr_valid = 1'b1;
      corr_x = 7'(b % 128);
      corr_y = 6'(2 * (b / 128));
      corr = {$urandom};
      @(negedge clk);
    end
    corr_valid = 1'b0;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);

    for (int i = 0; i < int'(count[0]); i++) begin
      run_case(i);
    end
    if (pt_seen != 0) begin
      $error("points sent in P5");
      errors++;
    end
    if (errors == 0) begin
      $display("P5 PASS gap_pct=%0d", gap_pct);
    end else begin
      $display("P5 FAIL gap_pct=%0d errors=%0d", gap_pct, errors);
    end
    $finish;
  end

endmodule
