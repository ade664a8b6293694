`timescale 1ns / 1ps

// P6 unit bench, where +hold_pct=N holds phs_ready low in N% of cycles
module ffs_p6_tb;
  import ffs_pkg::*;

  localparam string DIR = "build/p1";

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  logic         start;
  logic [15:0]  phase_scale;
  logic         done;
  logic         hgt_rd_en;
  logic [1:0]   hgt_rd_macro;
  logic [7:0]   hgt_rd_addr;
  logic         hgt_rd_valid;
  logic [127:0] hgt_rd_data;
  logic         phs_valid;
  logic         phs_first;
  logic [63:0]  phs_data;
  logic         phs_ready;

  ffs_phase u_phase (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .phase_scale(phase_scale),
    .done(done),
    .hgt_rd_en(hgt_rd_en),
    .hgt_rd_macro(hgt_rd_macro),
    .hgt_rd_addr(hgt_rd_addr),
    .hgt_rd_valid(hgt_rd_valid),
    .hgt_rd_data(hgt_rd_data),
    .phs_valid(phs_valid),
    .phs_first(phs_first),
    .phs_data(phs_data),
    .phs_ready(phs_ready)
  );

  height_bank_model u_hgt (
    .clk(clk),
    .rst_n(rst_n),
    .rd_en(hgt_rd_en),
    .rd_macro(hgt_rd_macro),
    .rd_addr(hgt_rd_addr),
    .rd_valid(hgt_rd_valid),
    .rd_data(hgt_rd_data),
    .wr_en(1'b0),
    .wr_macro(2'd0),
    .wr_addr(8'd0),
    .wr_data('0)
  );

  // control outputs, memory enables and addresses are never unknown
  always @(posedge clk) begin
    if (rst_n && $isunknown({done, phs_valid, phs_first, hgt_rd_en, hgt_rd_macro, hgt_rd_addr})) begin
      $error("unknown control output or memory address");
    end
  end

  logic [63:0] expected [2048];
  logic [31:0] param [1];
  logic [31:0] count [1];
  int          hold_pct;
  int          errors;
  int          beat;
  int          mismatches;
  int          cycle;
  int          done_count;
  int          done_cycle;
  int          last_beat_cycle;
  logic        checking;
  logic        held;
  logic        held_first;
  logic [63:0] held_data;

  // receiver
  always @(posedge clk) begin
    cycle <= cycle + 1;
    phs_ready <= ($urandom % 100) >= hold_pct;
    if (done) begin
      done_count <= done_count + 1;
      done_cycle <= cycle;
    end
    if (rst_n && held && (!phs_valid || phs_data !== held_data || phs_first !== held_first)) begin
      $error("phase beat %0d changed while waiting", beat);
      errors <= errors + 1;
    end
    held <= phs_valid && !phs_ready;
    held_data <= phs_data;
    held_first <= phs_first;
    if (phs_valid && phs_ready && checking) begin
      if (beat >= 2048) begin
        $error("phase beat after the frame");
        errors <= errors + 1;
      end else begin
        if (phs_data !== expected[beat]) begin
          if (mismatches < 5) begin
            $display("beat %0d is %h, expected %h", beat, phs_data, expected[beat]);
          end
          mismatches <= mismatches + 1;
        end
        if (phs_first !== (beat == 0)) begin
          $error("phs_first is %b at beat %0d", phs_first, beat);
          errors <= errors + 1;
        end
      end
      beat <= beat + 1;
      last_beat_cycle <= cycle;
    end
  end

  task automatic run_case(input int index);
    string prefix;
    int    start_cycle;

    prefix = $sformatf("%s/p6_%0d", DIR, index);
    u_hgt.load({prefix, "_hgt.hex"});
    $readmemh({prefix, "_exp.hex"}, expected);
    $readmemh({prefix, "_param.hex"}, param);

    @(negedge clk);
    phase_scale = param[0][15:0];
    beat = 0;
    mismatches = 0;
    done_count = 0;
    checking = 1'b1;
    start_cycle = cycle;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    fork
      begin
        wait (done_count != 0);
      end
      begin
        repeat (100000) @(negedge clk);
        $error("p6_%0d: no done", index);
      end
    join_any
    disable fork;
    repeat (5) @(negedge clk);

    if (mismatches != 0 || beat != 2048) begin
      $error("p6_%0d: %0d beats, %0d differ", index, beat, mismatches);
      errors++;
    end
    if (hold_pct == 0 && done_cycle - start_cycle > 2048 + 12) begin
      $error("p6_%0d: %0d cycles for 2048 beats", index, done_cycle - start_cycle);
      errors++;
    end
    if (done_count != 1 || done_cycle != last_beat_cycle + 1) begin
      $error("p6_%0d: done %0d times", index, done_count);
      errors++;
    end
    $display("p6_%0d: phase_scale=%h beats=%0d cycles=%0d mismatches=%0d", index, phase_scale, beat,
             done_cycle - start_cycle, mismatches);
  endtask

  initial begin
    if (!$value$plusargs("hold_pct=%d", hold_pct)) begin
      hold_pct = 0;
    end
    errors = 0;
    cycle = 0;
    beat = 0;
    mismatches = 0;
    held = 1'b0;
    start = 1'b0;
    phase_scale = '0;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    $readmemh({DIR, "/p6_count.hex"}, count);

    // a reset in mid-frame, then every case from clean
    u_hgt.load({DIR, "/p6_0_hgt.hex"});
    phase_scale = 16'h0100;
    checking = 1'b0;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (700 + $urandom % 50) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int i = 0; i < int'(count[0]); i++) begin
      run_case(i);
    end
    if (errors == 0) begin
      $display("P6 PASS hold_pct=%0d", hold_pct);
    end else begin
      $display("P6 FAIL hold_pct=%0d errors=%0d", hold_pct, errors);
    end
    $finish;
  end

endmodule
