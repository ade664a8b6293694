// Unit bench of the transform engine and the divider. It runs P2 to P5 in
// a chain with P1 writing the residual row by row behind P2's gate, then
// single passes from full-scale data, and compares every grid with the
// reference model's, read back through the package layouts.
`timescale 1ns/1ps

module ffs_xform_tb;
  import ffs_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // DUT
  logic                   start;
  logic [1:0]             pass;
  logic                   done;
  logic [6:0]             p1_rows;
  logic                   wka_rd_en;
  logic [1:0]             wka_rd_macro;
  logic [7:0]             wka_rd_addr;
  logic                   wka_rd_valid;
  logic [127:0]           wka_rd_data;
  logic                   wka_wr_en;
  logic [1:0]             wka_wr_macro;
  logic [7:0]             wka_wr_addr;
  logic [127:0]           wka_wr_data;
  logic                   wkb_rd_en;
  logic [1:0]             wkb_rd_macro;
  logic [7:0]             wkb_rd_addr;
  logic                   wkb_rd_valid;
  logic [127:0]           wkb_rd_data;
  logic                   wkb_wr_en;
  logic [1:0]             wkb_wr_macro;
  logic [7:0]             wkb_wr_addr;
  logic [127:0]           wkb_wr_data;
  logic                   eig_rd_en;
  logic [1:0]             eig_rd_macro;
  logic [7:0]             eig_rd_addr;
  logic                   eig_rd_valid;
  logic [127:0]           eig_rd_data;
  logic                   div_valid;
  logic [LANES-1:0][15:0] div_coeff;
  logic [LANES-1:0][15:0] div_entry;
  logic                   div_out_valid;
  logic [LANES-1:0][15:0] div_quotient;
  logic                   corr_valid;
  logic [LANES-1:0][15:0] corr;
  logic [6:0]             corr_x;
  logic [5:0]             corr_y;

  ffs_xform dut (.*);

  ffs_divide u_divide (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (div_valid),
    .coeff     (div_coeff),
    .entry     (div_entry),
    .out_valid (div_out_valid),
    .quotient  (div_quotient)
  );

  // P1 stand-in, writing WKA beside the engine
  logic         p1_wr_en = 1'b0;
  logic [1:0]   p1_wr_macro;
  logic [7:0]   p1_wr_addr;
  logic [127:0] p1_wr_data;
  int           wka_errors;
  int           wkb_errors;
  int           eig_errors;

  ffs_xform_tb_bank u_wka (
    .clk      (clk),
    .rst_n    (rst_n),
    .rd_en    (wka_rd_en),
    .rd_macro (wka_rd_macro),
    .rd_addr  (wka_rd_addr),
    .rd_valid (wka_rd_valid),
    .rd_data  (wka_rd_data),
    .wr_en    (wka_wr_en || p1_wr_en),
    .wr_macro (p1_wr_en ? p1_wr_macro : wka_wr_macro),
    .wr_addr  (p1_wr_en ? p1_wr_addr : wka_wr_addr),
    .wr_data  (p1_wr_en ? p1_wr_data : wka_wr_data),
    .errors   (wka_errors)
  );

  ffs_xform_tb_bank u_wkb (
    .clk      (clk),
    .rst_n    (rst_n),
    .rd_en    (wkb_rd_en),
    .rd_macro (wkb_rd_macro),
    .rd_addr  (wkb_rd_addr),
    .rd_valid (wkb_rd_valid),
    .rd_data  (wkb_rd_data),
    .wr_en    (wkb_wr_en),
    .wr_macro (wkb_wr_macro),
    .wr_addr  (wkb_wr_addr),
    .wr_data  (wkb_wr_data),
    .errors   (wkb_errors)
  );

  ffs_xform_tb_bank u_eig (
    .clk      (clk),
    .rst_n    (rst_n),
    .rd_en    (eig_rd_en),
    .rd_macro (eig_rd_macro),
    .rd_addr  (eig_rd_addr),
    .rd_valid (eig_rd_valid),
    .rd_data  (eig_rd_data),
    .wr_en    (1'b0),
    .wr_macro (2'd0),
    .wr_addr  (8'd0),
    .wr_data  (128'd0),
    .errors   (eig_errors)
  );

  // grids, [y][x] flattened
  typedef logic [15:0] grid_t [8192];

  string   dir;
  grid_t   grid_in;
  grid_t   grid_eig;
  grid_t   grid_expect;
  int      failures = 0;
  int      cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    if (!$value$plusargs("cases=%s", dir)) begin
      dir = "build/xform/cases";
    end
  end

  task automatic load(input string name, output grid_t grid);
    $readmemh({dir, "/", name, ".hex"}, grid);
  endtask

  // placement through the package layouts
  typedef enum int {
    LAYOUT_ROW,
    LAYOUT_XROW,
    LAYOUT_XCOL,
    LAYOUT_XPAIR
  } layout_t;

  function automatic void place(input layout_t layout, input int x, input int y,
                                output logic [1:0] macro, output logic [7:0] addr,
                                output logic [2:0] slot);
    logic [6:0] px;
    logic [5:0] py;
    px = 7'(x);
    py = 6'(y);
    case (layout)
      LAYOUT_ROW: begin
        macro = row_macro(px, py);
        addr = row_addr(px, py);
        slot = row_slot(px);
      end
      LAYOUT_XROW: begin
        macro = xrow_macro(px, py);
        addr = xrow_addr(px, py);
        slot = xrow_slot(px, py);
      end
      LAYOUT_XCOL: begin
        macro = xcol_macro(px, py);
        addr = xcol_addr(px, py);
        slot = xcol_slot(px, py);
      end
      default: begin
        macro = xpair_macro(px, py);
        addr = xpair_addr(px, py);
        slot = xpair_slot(px, py);
      end
    endcase
  endfunction

  task automatic fill(input layout_t layout, input grid_t grid, input int bank);
    logic [1:0] macro;
    logic [7:0] addr;
    logic [2:0] slot;
    for (int y = 0; y < 64; y++) begin
      for (int x = 0; x < 128; x++) begin
        place(layout, x, y, macro, addr, slot);
        case (bank)
          0: u_wka.mem[macro][addr][16*slot +: 16] = grid[128*y + x];
          1: u_wkb.mem[macro][addr][16*slot +: 16] = grid[128*y + x];
          default: u_eig.mem[macro][addr][16*slot +: 16] = grid[128*y + x];
        endcase
      end
    end
  endtask

  task automatic check(input string what, input layout_t layout, input grid_t grid, input int bank);
    logic [1:0]  macro;
    logic [7:0]  addr;
    logic [2:0]  slot;
    logic [15:0] value;
    int          bad;
    bad = 0;
    for (int y = 0; y < 64; y++) begin
      for (int x = 0; x < 128; x++) begin
        place(layout, x, y, macro, addr, slot);
        value = bank == 0 ? u_wka.mem[macro][addr][16*slot +: 16]
                          : u_wkb.mem[macro][addr][16*slot +: 16];
        if (value !== grid[128*y + x]) begin
          if (bad < 5) begin
            $display("%s: (%0d, %0d) is %h, expected %h", what, x, y, value, grid[128*y + x]);
          end
          bad++;
        end
      end
    end
    if (bad != 0) begin
      $display("%s: %0d of 8192 points differ", what, bad);
      failures++;
    end else begin
      $display("%s: 8192 points match", what);
    end
  endtask

  // control outputs and macro addresses are never unknown after reset
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n && $isunknown({done, wka_rd_en, wka_rd_macro, wka_rd_addr, wka_wr_en,
                                            wka_wr_macro, wka_wr_addr, wkb_rd_en, wkb_rd_macro,
                                            wkb_rd_addr, wkb_wr_en, wkb_wr_macro, wkb_wr_addr,
                                            eig_rd_en, eig_rd_macro, eig_rd_addr, div_valid,
                                            div_out_valid, corr_valid})) begin
      $display("unknown control output at cycle %0d", cycle);
      failures++;
    end
  end

  // corrections of P5 against [y][x]
  int corr_count;
  int corr_bad;

  always @(posedge clk) begin
    if (rst_n && corr_valid) begin
      if (corr_x != 7'(corr_count % 128) || corr_y != 6'(2 * (corr_count / 128))) begin
        if (corr_bad < 5) begin
          $display("P5: beat %0d at (%0d, %0d)", corr_count, corr_x, corr_y);
        end
        corr_bad <= corr_bad + 1;
      end else if (corr[0] !== grid_expect[128 * corr_y + corr_x]
                || corr[1] !== grid_expect[128 * (corr_y + 1) + corr_x]) begin
        if (corr_bad < 5) begin
          $display("P5: (%0d, %0d) is %h %h, expected %h %h", corr_x, corr_y, corr[0], corr[1],
                   grid_expect[128 * corr_y + corr_x], grid_expect[128 * (corr_y + 1) + corr_x]);
        end
        corr_bad <= corr_bad + 1;
      end
      corr_count <= corr_count + 1;
    end
  end

  task automatic wait_idle();
    repeat (8) @(posedge clk);
    while (!u_wka.idle() || !u_wkb.idle()) begin
      @(posedge clk);
    end
  endtask

  task automatic run_pass(input logic [1:0] which, input string what, output int cycles);
    int begin_cycle;
    int limit;
    @(posedge clk);
    start <= 1'b1;
    pass <= which;
    begin_cycle = cycle;
    @(posedge clk);
    start <= 1'b0;
    limit = 0;
    while (!done) begin
      @(posedge clk);
      limit++;
      if (limit > 20000) begin
        $display("%s: no done after 20000 cycles", what);
        failures++;
        break;
      end
    end
    cycles = cycle - begin_cycle;
    $display("%s: %0d cycles from start to done", what, cycles);
    wait_idle();
  endtask

  // P1 stand-in: one row word every four cycles, with a stall now and then
  task automatic write_rows(input grid_t grid, input int seed);
    logic [1:0]   macro;
    logic [7:0]   addr;
    logic [2:0]   slot;
    logic [127:0] word;
    int           state;
    state = seed;
    for (int y = 0; y < 64; y++) begin
      for (int w = 0; w < 16; w++) begin
        for (int i = 0; i < 8; i++) begin
          place(LAYOUT_ROW, 8 * w + i, y, macro, addr, slot);
          word[16*slot +: 16] = grid[128*y + 8 * w + i];
        end
        place(LAYOUT_ROW, 8 * w, y, macro, addr, slot);
        p1_wr_en <= 1'b1;
        p1_wr_macro <= macro;
        p1_wr_addr <= addr;
        p1_wr_data <= word;
        @(posedge clk);
        p1_wr_en <= 1'b0;
        state = (state * 1103515245 + 12345) & 32'h7fffffff;
        repeat (3 + ((state >> 16) % 5 == 0 ? 1 : 0)) @(posedge clk);
      end
      p1_rows <= 7'(y + 1);
    end
  endtask

  task automatic reset_dut();
    rst_n <= 1'b0;
    start <= 1'b0;
    pass <= XFORM_P2;
    p1_rows <= 7'd0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
  endtask

  task automatic chain(input string name);
    grid_t residual;
    int    cycles;
    $display("chain %s", name);
    load({name, "_r"}, residual);
    reset_dut();
    fork
      write_rows(residual, 7);
      begin
        run_pass(XFORM_P2, "P2 behind P1", cycles);
      end
    join
    load({name, "_p2"}, grid_expect);
    check("P2", LAYOUT_XROW, grid_expect, 1);
    run_pass(XFORM_P3, "P3", cycles);
    load({name, "_p3"}, grid_expect);
    check("P3", LAYOUT_XCOL, grid_expect, 0);
    run_pass(XFORM_P4, "P4", cycles);
    load({name, "_p4"}, grid_expect);
    check("P4", LAYOUT_XPAIR, grid_expect, 1);
    load({name, "_p5"}, grid_expect);
    corr_count = 0;
    corr_bad = 0;
    run_pass(XFORM_P5, "P5", cycles);
    if (corr_count != 8192 / 2 || corr_bad != 0) begin
      $display("P5: %0d beats, %0d wrong", corr_count, corr_bad);
      failures++;
    end else begin
      $display("P5: 4096 beats match");
    end
  endtask

  task automatic single();
    grid_t source;
    int    cycles;
    $display("single passes, after a reset in the middle of P5");
    @(posedge clk);
    start <= 1'b1;
    pass <= XFORM_P5;
    @(posedge clk);
    start <= 1'b0;
    repeat (2000) @(posedge clk);
    reset_dut();
    load("wide_r", source);
    fill(LAYOUT_ROW, source, 0);
    p1_rows <= 7'd64;
    run_pass(XFORM_P2, "P2 alone", cycles);
    $display("FIGURE p2_cycles %0d", cycles);
    load("wide_p2", grid_expect);
    check("P2", LAYOUT_XROW, grid_expect, 1);
    load("single_p3_in", source);
    fill(LAYOUT_XROW, source, 1);
    run_pass(XFORM_P3, "P3", cycles);
    $display("FIGURE p3_cycles %0d", cycles);
    load("single_p3", grid_expect);
    check("P3", LAYOUT_XCOL, grid_expect, 0);
    load("single_p4_in", source);
    fill(LAYOUT_XCOL, source, 0);
    run_pass(XFORM_P4, "P4", cycles);
    $display("FIGURE p4_cycles %0d", cycles);
    load("single_p4", grid_expect);
    check("P4", LAYOUT_XPAIR, grid_expect, 1);
    load("single_p5_in", source);
    fill(LAYOUT_XPAIR, source, 1);
    load("single_p5", grid_expect);
    corr_count = 0;
    corr_bad = 0;
    run_pass(XFORM_P5, "P5", cycles);
    $display("FIGURE p5_cycles %0d", cycles);
    if (corr_count != 8192 / 2 || corr_bad != 0) begin
      $display("P5: %0d beats, %0d wrong", corr_count, corr_bad);
      failures++;
    end else begin
      $display("P5: 4096 beats match");
    end
  endtask

  initial begin
    grid_t eig;
    load("eig", eig);
    fill(LAYOUT_ROW, eig, 2);
    chain("smooth");
    chain("wide");
    single();
    failures += wka_errors + wkb_errors + eig_errors;
    if (failures == 0) begin
      $display("XFORM PASS");
    end else begin
      $display("XFORM FAIL: %0d failures", failures);
    end
    $finish;
  end

  // watchdog
  initial begin
    #2000000;
    $display("XFORM FAIL: watchdog");
    $fatal(1);
  end

endmodule
