package ffs_pkg;

  // sizes
  localparam int LANES = 2;
  localparam int GRID_W = 128;
  localparam int GRID_H = 64;
  localparam int WORD_POINTS = 8;
  localparam int SCAN_CHAINS = 9;
  localparam int DIV_LATENCY = 3;

  // register defaults
  localparam logic [3:0] STEPS_DEFAULT = 4'd4;
  localparam logic [15:0] DISP_SCALE_DEFAULT = 16'h2000;
  localparam logic [15:0] PHASE_SCALE_DEFAULT = 16'h0100;

  // transform passes
  localparam logic [1:0] XFORM_P2 = 2'd0;
  localparam logic [1:0] XFORM_P3 = 2'd1;
  localparam logic [1:0] XFORM_P4 = 2'd2;
  localparam logic [1:0] XFORM_P5 = 2'd3;

  // row words: TGT, EIG, and WKA as P1 writes it
  function automatic logic [1:0] row_macro(input logic [6:0] x, input logic [5:0] y);
    return {y[0], x[3]};
  endfunction

  function automatic logic [7:0] row_addr(input logic [6:0] x, input logic [5:0] y);
    return {y[5:1], x[6:4]};
  endfunction

  function automatic logic [2:0] row_slot(input logic [6:0] x);
    return x[2:0];
  endfunction

  // height tiles: four x by two rows
  function automatic logic [1:0] hgt_macro(input logic [6:0] x, input logic [5:0] y);
    return x[3:2];
  endfunction

  function automatic logic [7:0] hgt_addr(input logic [6:0] x, input logic [5:0] y);
    return {y[5:1], x[6:4]};
  endfunction

  function automatic logic [2:0] hgt_slot(input logic [6:0] x, input logic [5:0] y);
    return {y[0], x[1:0]};
  endfunction

  // Transform tiles. Each word holds eight outputs of a pass, chosen so
  // that the pass reading it uses at least two of them in one cycle.

  // P2 output in WKB: row y, x in {4g..4g+3} and {4g+64..4g+67}
  function automatic logic [1:0] xrow_macro(input logic [6:0] x, input logic [5:0] y);
    return x[3:2];
  endfunction

  function automatic logic [7:0] xrow_addr(input logic [6:0] x, input logic [5:0] y);
    return {y, x[5:4]};
  endfunction

  function automatic logic [2:0] xrow_slot(input logic [6:0] x, input logic [5:0] y);
    return {x[6], x[1:0]};
  endfunction

  // P3 output in WKA: columns x and x+64, y in {2k, 2k+1, 2k+32, 2k+33}
  function automatic logic [1:0] xcol_macro(input logic [6:0] x, input logic [5:0] y);
    return x[1:0];
  endfunction

  function automatic logic [7:0] xcol_addr(input logic [6:0] x, input logic [5:0] y);
    return {x[5:2], y[4:1]};
  endfunction

  function automatic logic [2:0] xcol_slot(input logic [6:0] x, input logic [5:0] y);
    return {x[6], y[5], y[0]};
  endfunction

  // P4 output in WKB: columns x and x+64, rows of the row pairs 16+i and
  // 15-i
  function automatic logic [3:0] xpair_index(input logic [5:0] y);
    return y[5] ? y[4:1] : ~y[4:1];
  endfunction

  function automatic logic [1:0] xpair_macro(input logic [6:0] x, input logic [5:0] y);
    return x[1:0];
  endfunction

  function automatic logic [7:0] xpair_addr(input logic [6:0] x, input logic [5:0] y);
    return {x[5:2], xpair_index(y)};
  endfunction

  function automatic logic [2:0] xpair_slot(input logic [6:0] x, input logic [5:0] y);
    return {x[6], y[5], y[0]};
  endfunction

endpackage
