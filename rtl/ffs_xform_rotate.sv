// Makhoul rotation of one lane, by CQ'[k] and SQ'[k]. Before an inverse
// transform it forms V[k] from X[k] and X[N-k]; after a forward transform it
// forms X[k] from Z[k]. Four 16-bit products serve both, the 24-bit Z being
// split into its upper 16 bits and its lower byte. Each product is formed
// from the two bytes of the table value, one register stage apart.
module ffs_xform_rotate (
  input  logic               clk,
  input  logic               rst_n,

  // mode
  input  logic               forward,

  // input: table index k or 2k, and (X[k], X[N-k]) or Z[k]
  input  logic               in_valid,
  input  logic               in_start,
  input  logic [6:0]         in_index,
  input  logic signed [23:0] in_re,
  input  logic signed [23:0] in_im,

  // output: V[k], or X[k] in the real part
  output logic               out_valid,
  output logic               out_start,
  output logic signed [23:0] out_re,
  output logic signed [23:0] out_im
);

  // local copy of the mode, which changes only between passes
  logic mode_forward;

  always_ff @(posedge clk) begin
    mode_forward <= forward;
  end

  // CQ[k] and SQ[k] = CQ[128 - k]
  logic [14:0] cos_value;
  logic [14:0] sin_value;

  ffs_xform_cosine u_cos (
    .index ({1'b0, in_index}),
    .value (cos_value)
  );

  ffs_xform_cosine u_sin (
    .index (8'd128 - {1'b0, in_index}),
    .value (sin_value)
  );

  // stage A: operands
  logic signed [16:0] a_x1;
  logic signed [16:0] a_x2;
  logic signed [16:0] a_x3;
  logic signed [16:0] a_x4;
  logic [14:0]        a_y1;
  logic [14:0]        a_y2;
  logic [14:0]        a_y3;
  logic [14:0]        a_y4;
  logic               a_forward;
  logic               a_valid;
  logic               a_start;

  always_ff @(posedge clk) begin
    a_y1 <= cos_value;
    a_y2 <= sin_value;
    a_forward <= mode_forward;
    if (mode_forward) begin
      a_x1 <= 17'($signed(in_re[23:8]));
      a_x2 <= 17'($signed(in_im[23:8]));
      a_x3 <= {9'd0, in_re[7:0]};
      a_x4 <= {9'd0, in_im[7:0]};
      a_y3 <= cos_value;
      a_y4 <= sin_value;
    end else begin
      a_x1 <= 17'(in_re);
      a_x2 <= 17'(in_im);
      a_x3 <= 17'(in_re);
      a_x4 <= 17'(in_im);
      a_y3 <= sin_value;
      a_y4 <= cos_value;
    end
  end

  // stage B: byte products
  logic signed [23:0] b_m1_high;
  logic signed [24:0] b_m1_low;
  logic signed [23:0] b_m2_high;
  logic signed [24:0] b_m2_low;
  logic signed [23:0] b_m3_high;
  logic signed [24:0] b_m3_low;
  logic signed [23:0] b_m4_high;
  logic signed [24:0] b_m4_low;
  logic               b_forward;
  logic               b_valid;
  logic               b_start;

  always_ff @(posedge clk) begin
    b_m1_high <= 24'(a_x1) * 24'($signed({1'b0, a_y1[14:8]}));
    b_m1_low <= 25'(a_x1) * 25'($signed({1'b0, a_y1[7:0]}));
    b_m2_high <= 24'(a_x2) * 24'($signed({1'b0, a_y2[14:8]}));
    b_m2_low <= 25'(a_x2) * 25'($signed({1'b0, a_y2[7:0]}));
    b_m3_high <= 24'(a_x3) * 24'($signed({1'b0, a_y3[14:8]}));
    b_m3_low <= 25'(a_x3) * 25'($signed({1'b0, a_y3[7:0]}));
    b_m4_high <= 24'(a_x4) * 24'($signed({1'b0, a_y4[14:8]}));
    b_m4_low <= 25'(a_x4) * 25'($signed({1'b0, a_y4[7:0]}));
    b_forward <= a_forward;
  end

  // stage C: products
  logic signed [31:0] c_m1;
  logic signed [31:0] c_m2;
  logic signed [31:0] c_m3;
  logic signed [31:0] c_m4;
  logic               c_forward;
  logic               c_valid;
  logic               c_start;

  always_ff @(posedge clk) begin
    c_m1 <= (32'(b_m1_high) <<< 8) + 32'(b_m1_low);
    c_m2 <= (32'(b_m2_high) <<< 8) + 32'(b_m2_low);
    c_m3 <= (32'(b_m3_high) <<< 8) + 32'(b_m3_low);
    c_m4 <= (32'(b_m4_high) <<< 8) + 32'(b_m4_low);
    c_forward <= b_forward;
  end

  // stage D: sat16(rnd(Z.re C + Z.im S, 21)), or rnd(P C + Q S, 7) and
  // rnd(P S - Q C, 7)
  logic signed [41:0] fwd_sum;
  logic signed [20:0] fwd_rounded;
  logic signed [15:0] fwd_value;
  logic signed [32:0] inv_re;
  logic signed [32:0] inv_im;

  assign fwd_sum = ((42'(c_m1) + 42'(c_m2)) <<< 8) + 42'(c_m3) + 42'(c_m4) + 42'sd1048576;
  assign fwd_rounded = fwd_sum[41:21];
  assign inv_re = 33'(c_m1) + 33'(c_m2) + 33'sd64;
  assign inv_im = 33'(c_m3) - 33'(c_m4) + 33'sd64;

  // bits dropped by the rounding
  logic unused_bits;

  assign unused_bits = ^{fwd_sum[20:0], inv_re[32:31], inv_re[6:0], inv_im[32:31], inv_im[6:0]};

  always_comb begin
    if (fwd_rounded > 21'sd32767) begin
      fwd_value = 16'sh7fff;
    end else if (fwd_rounded < -21'sd32768) begin
      fwd_value = 16'sh8000;
    end else begin
      fwd_value = fwd_rounded[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (c_forward) begin
      out_re <= 24'(fwd_value);
      out_im <= 24'sd0;
    end else begin
      out_re <= inv_re[30:7];
      out_im <= inv_im[30:7];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_start <= 1'b0;
      b_valid <= 1'b0;
      b_start <= 1'b0;
      c_valid <= 1'b0;
      c_start <= 1'b0;
      out_valid <= 1'b0;
      out_start <= 1'b0;
    end else begin
      a_valid <= in_valid;
      a_start <= in_valid && in_start;
      b_valid <= a_valid;
      b_start <= a_start;
      c_valid <= b_valid;
      c_start <= b_start;
      out_valid <= c_valid;
      out_start <= c_start;
    end
  end

endmodule
