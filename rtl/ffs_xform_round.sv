// Sixth and seventh stages, one lane: turns of 0 or 1/4 only, so the
// twiddle factor is a swap and sign change before rnd(., 1).
module ffs_xform_round #(
  parameter bit QUARTER = 1
) (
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
  output logic [6:0]         out_idx,
  output logic signed [23:0] out_re,
  output logic signed [23:0] out_im
);

  logic               turn;
  logic signed [25:0] u_re;
  logic signed [25:0] u_im;
  logic signed [25:0] sum_re;
  logic signed [25:0] sum_im;
  logic               mode_inverse;

  if (QUARTER) begin : g_quarter
    // local copies of the mode, which changes only between passes
    logic mode_long;

    always_ff @(posedge clk) begin
      mode_long <= long_mode;
      mode_inverse <= inverse;
    end

    assign turn = in_diff && (mode_long ? in_idx[6] : in_idx[0]);
  end else begin : g_unit
    // the last stage has turn 0 only
    logic unused_mode;

    assign turn = 1'b0;
    assign mode_inverse = inverse;
    assign unused_mode = ^{in_diff, long_mode};
  end

  // w = (0, dir 16384) gives (-dir p.im, dir p.re)
  always_comb begin
    if (turn) begin
      u_re = mode_inverse ? -26'(in_im) : 26'(in_im);
      u_im = mode_inverse ? 26'(in_re) : -26'(in_re);
    end else begin
      u_re = 26'(in_re);
      u_im = 26'(in_im);
    end
  end

  assign sum_re = u_re + 26'sd1;
  assign sum_im = u_im + 26'sd1;

  // bits dropped by the rounding
  logic unused_bits;

  assign unused_bits = ^{sum_re[25], sum_re[0], sum_im[25], sum_im[0]};

  always_ff @(posedge clk) begin
    out_re <= sum_re[24:1];
    out_im <= sum_im[24:1];
    out_idx <= in_idx;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_start <= in_valid && in_start;
    end
  end

endmodule
