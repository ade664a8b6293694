// Twiddle factors of the fifth stage, one lane. Its turns are 0, 1/8, 1/4
// and 3/8, so every product is by 16384 or by the constant 11585.
module ffs_xform_fixed (
  input  logic               clk,
  input  logic               rst_n,

  // mode
  input  logic               long_mode,
  input  logic               inverse,

  // stage output
  input  logic               in_valid,
  input  logic               in_start,
  input  logic [6:0]         in_idx,
  input  logic               in_diff,
  input  logic signed [24:0] in_re,
  input  logic signed [24:0] in_im,

  // twiddled and rounded
  output logic               out_valid,
  output logic               out_start,
  output logic signed [23:0] out_re,
  output logic signed [23:0] out_im
);

  // local copies of the mode, which changes only between passes
  logic mode_long;
  logic mode_inverse;

  always_ff @(posedge clk) begin
    mode_long <= long_mode;
    mode_inverse <= inverse;
  end

  // turn index: the two position bits below the paired bit
  logic [1:0] turn;
  logic signed [25:0] wide_re;
  logic signed [25:0] wide_im;
  logic signed [25:0] dir_re;
  logic signed [25:0] dir_im;
  logic signed [25:0] u_re;
  logic signed [25:0] u_im;
  logic               scaled;

  assign turn = {in_idx[5] ^ mode_long, mode_long ? in_idx[6] : in_idx[0]};
  assign wide_re = 26'(in_re);
  assign wide_im = 26'(in_im);
  assign dir_re = mode_inverse ? wide_re : -wide_re;
  assign dir_im = mode_inverse ? wide_im : -wide_im;

  // (u_re, u_im) times 11585 or 16384 gives p w
  always_comb begin
    scaled = 1'b0;
    u_re = wide_re;
    u_im = wide_im;
    if (in_diff) begin
      case (turn)
        2'd1: begin
          scaled = 1'b1;
          u_re = wide_re - dir_im;
          u_im = dir_re + wide_im;
        end
        2'd2: begin
          u_re = -dir_im;
          u_im = dir_re;
        end
        2'd3: begin
          scaled = 1'b1;
          u_re = -(wide_re + dir_im);
          u_im = dir_re - wide_im;
        end
        default: begin
        end
      endcase
    end
  end

  // stage A: operand
  logic signed [25:0] a_re;
  logic signed [25:0] a_im;
  logic               a_scaled;
  logic               a_valid;
  logic               a_start;

  always_ff @(posedge clk) begin
    a_re <= u_re;
    a_im <= u_im;
    a_scaled <= scaled;
  end

  // stage B: 11585 a = (10 a + a) 2^10 + 320 a + a, where 10 a and 320 a are
  // sums of two and stage C adds the two copies of a. The upper part is in
  // units of 2^10, and 16384 a is 16 a there.
  logic signed [30:0] b_re_hi;
  logic signed [40:0] b_re_lo;
  logic signed [25:0] b_re_one;
  logic signed [30:0] b_im_hi;
  logic signed [40:0] b_im_lo;
  logic signed [25:0] b_im_one;
  logic               b_valid;
  logic               b_start;

  always_ff @(posedge clk) begin
    if (a_scaled) begin
      b_re_hi <= (31'(a_re) <<< 3) + (31'(a_re) <<< 1);
      b_re_lo <= (41'(a_re) <<< 8) + (41'(a_re) <<< 6);
      b_re_one <= a_re;
      b_im_hi <= (31'(a_im) <<< 3) + (31'(a_im) <<< 1);
      b_im_lo <= (41'(a_im) <<< 8) + (41'(a_im) <<< 6);
      b_im_one <= a_im;
    end else begin
      b_re_hi <= 31'(a_re) <<< 4;
      b_re_lo <= 41'sd0;
      b_re_one <= 26'sd0;
      b_im_hi <= 31'(a_im) <<< 4;
      b_im_lo <= 41'sd0;
      b_im_one <= 26'sd0;
    end
  end

  // stage C: rnd(., 15)
  logic signed [40:0] prod_re;
  logic signed [40:0] prod_im;

  assign prod_re = (41'(b_re_hi) <<< 10) + (41'(b_re_one) <<< 10) + b_re_lo + 41'(b_re_one) + 41'sd16384;
  assign prod_im = (41'(b_im_hi) <<< 10) + (41'(b_im_one) <<< 10) + b_im_lo + 41'(b_im_one) + 41'sd16384;

  // bits dropped by the rounding and the turn index
  logic unused_bits;

  assign unused_bits = ^{prod_re[40:39], prod_re[14:0], prod_im[40:39], prod_im[14:0], in_idx[4:1]};

  always_ff @(posedge clk) begin
    out_re <= prod_re[38:15];
    out_im <= prod_im[38:15];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_start <= 1'b0;
      b_valid <= 1'b0;
      b_start <= 1'b0;
      out_valid <= 1'b0;
      out_start <= 1'b0;
    end else begin
      a_valid <= in_valid;
      a_start <= in_valid && in_start;
      b_valid <= a_valid;
      b_start <= a_start;
      out_valid <= b_valid;
      out_start <= b_start;
    end
  end

endmodule
