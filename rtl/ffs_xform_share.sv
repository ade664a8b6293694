// Twiddle multiplier shared by the two lanes of one stage. The lanes run
// offset by the stage's delay, so in every cycle at most one of them carries
// a difference that needs the twiddle factor and the other carries a sum
// that is only rounded. The complex product is split at the twiddle's byte
// boundary: the eight byte products, their pair sums and the rounded sum
// take a register stage each.
module ffs_xform_share #(
  parameter int UNIT = 1
) (
  input  logic               clk,
  input  logic               rst_n,

  // mode
  input  logic               long_mode,
  input  logic               inverse,

  // stage outputs of both lanes
  input  logic               in_valid [2],
  input  logic               in_start [2],
  input  logic [6:0]         in_idx [2],
  input  logic               in_diff [2],
  input  logic signed [24:0] in_re [2],
  input  logic signed [24:0] in_im [2],

  // twiddled and rounded lanes
  output logic               out_valid [2],
  output logic               out_start [2],
  output logic signed [23:0] out_re [2],
  output logic signed [23:0] out_im [2]
);

  // local copies of the mode, which changes only between passes
  logic mode_long;
  logic mode_inverse;

  always_ff @(posedge clk) begin
    mode_long <= long_mode;
    mode_inverse <= inverse;
  end

  // lane routing
  logic mul_lane;
  logic byp_lane;

  assign mul_lane = in_valid[1] && in_diff[1];
  assign byp_lane = in_valid[1] && !in_diff[1];

  // twiddle index: position bits below the paired bit, times 2^UNIT
  logic [6:0] idx;
  logic [5:0] pos;
  logic [5:0] turn;
  logic [7:0] quarter;
  logic [7:0] cos_index;
  logic [7:0] sin_index;
  logic [14:0] cos_value;
  logic [14:0] sin_value;
  logic signed [15:0] w_re;
  logic signed [15:0] w_im;

  assign idx = in_idx[mul_lane];
  assign pos = {{idx[1], idx[2], idx[3], idx[4], idx[5]} ^ {5{mode_long}}, mode_long ? idx[6] : idx[0]};
  assign turn = 6'(pos << UNIT);
  assign quarter = {turn, 2'b00};

  // TWC[t] is cos(2 pi t / 128) and TWS[t] = TWC[32 - t]
  always_comb begin
    if (!turn[5] || turn == 6'd32) begin
      cos_index = quarter;
      sin_index = 8'd128 - quarter;
    end else begin
      cos_index = 8'd0 - quarter;
      sin_index = quarter - 8'd128;
    end
  end

  ffs_xform_cosine u_cos (
    .index (cos_index),
    .value (cos_value)
  );

  ffs_xform_cosine u_sin (
    .index (sin_index),
    .value (sin_value)
  );

  always_comb begin
    if (!turn[5] || turn == 6'd32) begin
      w_re = 16'(cos_value);
    end else begin
      w_re = -16'(cos_value);
    end
    w_im = mode_inverse ? 16'(sin_value) : -16'(sin_value);
  end

  // stage A: operands
  logic signed [24:0] a_pre;
  logic signed [24:0] a_pim;
  logic signed [15:0] a_wre;
  logic signed [15:0] a_wim;
  logic signed [24:0] a_bre;
  logic signed [24:0] a_bim;
  logic               a_valid [2];
  logic               a_start [2];
  logic               a_diff [2];

  always_ff @(posedge clk) begin
    a_pre <= in_re[mul_lane];
    a_pim <= in_im[mul_lane];
    a_wre <= w_re;
    a_wim <= w_im;
    a_bre <= in_re[byp_lane];
    a_bim <= in_im[byp_lane];
    for (int l = 0; l < 2; l++) begin
      a_diff[l] <= in_diff[l];
    end
  end

  // stage B: byte products of the twiddle
  logic signed [8:0]  wre_lo;
  logic signed [7:0]  wre_hi;
  logic signed [8:0]  wim_lo;
  logic signed [7:0]  wim_hi;
  logic signed [33:0] b_rr_lo;
  logic signed [33:0] b_ii_lo;
  logic signed [33:0] b_ri_lo;
  logic signed [33:0] b_ir_lo;
  logic signed [32:0] b_rr_hi;
  logic signed [32:0] b_ii_hi;
  logic signed [32:0] b_ri_hi;
  logic signed [32:0] b_ir_hi;
  logic signed [24:0] b_bre;
  logic signed [24:0] b_bim;
  logic               b_valid [2];
  logic               b_start [2];
  logic               b_diff [2];

  assign wre_lo = {1'b0, a_wre[7:0]};
  assign wre_hi = a_wre[15:8];
  assign wim_lo = {1'b0, a_wim[7:0]};
  assign wim_hi = a_wim[15:8];

  always_ff @(posedge clk) begin
    b_rr_lo <= 34'(a_pre) * 34'(wre_lo);
    b_ii_lo <= 34'(a_pim) * 34'(wim_lo);
    b_ri_lo <= 34'(a_pre) * 34'(wim_lo);
    b_ir_lo <= 34'(a_pim) * 34'(wre_lo);
    b_rr_hi <= 33'(a_pre) * 33'(wre_hi);
    b_ii_hi <= 33'(a_pim) * 33'(wim_hi);
    b_ri_hi <= 33'(a_pre) * 33'(wim_hi);
    b_ir_hi <= 33'(a_pim) * 33'(wre_hi);
    b_bre <= a_bre;
    b_bim <= a_bim;
    for (int l = 0; l < 2; l++) begin
      b_diff[l] <= a_diff[l];
    end
  end

  // stage C: pair sums, p.re w.re - p.im w.im and p.re w.im + p.im w.re
  logic signed [34:0] c_re_lo;
  logic signed [33:0] c_re_hi;
  logic signed [34:0] c_im_lo;
  logic signed [33:0] c_im_hi;
  logic signed [24:0] c_bre;
  logic signed [24:0] c_bim;
  logic               c_valid [2];
  logic               c_start [2];
  logic               c_diff [2];

  always_ff @(posedge clk) begin
    c_re_lo <= 35'(b_rr_lo) - 35'(b_ii_lo);
    c_re_hi <= 34'(b_rr_hi) - 34'(b_ii_hi);
    c_im_lo <= 35'(b_ri_lo) + 35'(b_ir_lo);
    c_im_hi <= 34'(b_ri_hi) + 34'(b_ir_hi);
    c_bre <= b_bre;
    c_bim <= b_bim;
    for (int l = 0; l < 2; l++) begin
      c_diff[l] <= b_diff[l];
    end
  end

  // stage D: rnd(p w, 15) or rnd(v, 1)
  logic signed [41:0] prod_re;
  logic signed [41:0] prod_im;
  logic signed [23:0] mul_re;
  logic signed [23:0] mul_im;
  logic signed [25:0] byp_sum_re;
  logic signed [25:0] byp_sum_im;
  logic signed [23:0] byp_re;
  logic signed [23:0] byp_im;

  assign prod_re = (42'(c_re_hi) <<< 8) + 42'(c_re_lo) + 42'sd16384;
  assign prod_im = (42'(c_im_hi) <<< 8) + 42'(c_im_lo) + 42'sd16384;
  assign mul_re = prod_re[38:15];
  assign mul_im = prod_im[38:15];
  assign byp_sum_re = 26'(c_bre) + 26'sd1;
  assign byp_sum_im = 26'(c_bim) + 26'sd1;
  assign byp_re = byp_sum_re[24:1];
  assign byp_im = byp_sum_im[24:1];

  // bits dropped by the rounding
  logic unused_bits;

  assign unused_bits = ^{prod_re[14:0], prod_im[14:0], byp_sum_re[25], byp_sum_re[0], byp_sum_im[25], byp_sum_im[0]};

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      out_re[l] <= c_diff[l] ? mul_re : byp_re;
      out_im[l] <= c_diff[l] ? mul_im : byp_im;
    end
  end

  // lane valid and start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < 2; l++) begin
        a_valid[l] <= 1'b0;
        a_start[l] <= 1'b0;
        b_valid[l] <= 1'b0;
        b_start[l] <= 1'b0;
        c_valid[l] <= 1'b0;
        c_start[l] <= 1'b0;
        out_valid[l] <= 1'b0;
        out_start[l] <= 1'b0;
      end
    end else begin
      for (int l = 0; l < 2; l++) begin
        a_valid[l] <= in_valid[l];
        a_start[l] <= in_valid[l] && in_start[l];
        b_valid[l] <= a_valid[l];
        b_start[l] <= a_start[l];
        c_valid[l] <= b_valid[l];
        c_start[l] <= b_start[l];
        out_valid[l] <= c_valid[l];
        out_start[l] <= c_start[l];
      end
    end
  end

  // Both lanes must never need the multiplier, or the bypass, at once.
  assert property (@(posedge clk) disable iff (!rst_n)
    !(in_valid[0] && in_valid[1] && in_diff[0] == in_diff[1]));

  // Components stay within 24 signed bits.
  assert property (@(posedge clk) disable iff (!rst_n)
    !((c_valid[0] && c_diff[0]) || (c_valid[1] && c_diff[1])) ||
    ((prod_re[41:38] == {4{prod_re[38]}}) && (prod_im[41:38] == {4{prod_im[38]}})));

endmodule
