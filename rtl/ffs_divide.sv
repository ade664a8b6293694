// Spectral divider: c = sat16(rnd(-(B M), 21 - e)) per lane, with the
// exponent e and mantissa M of the reciprocal eigenvalue entry. The product
// is formed from two halves of the mantissa, then negated with the rounding
// bias added, then shifted and saturated, one register stage each.
module ffs_divide
  import ffs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   in_valid,
  input  logic [LANES-1:0][15:0] coeff,
  input  logic [LANES-1:0][15:0] entry,
  output logic                   out_valid,
  output logic [LANES-1:0][15:0] quotient
);

  // stage 1: B M[11:6] and B M[5:0], the shift 21 - e and the bias 2^(20 - e)
  logic signed [22:0] part_high [LANES];
  logic signed [22:0] part_low [LANES];
  logic [4:0]         part_shift [LANES];
  logic [29:0]        part_bias [LANES];

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      part_high[l] <= 23'($signed(coeff[l])) * 23'($signed({1'b0, entry[l][11:6]}));
      part_low[l] <= 23'($signed(coeff[l])) * 23'($signed({1'b0, entry[l][5:0]}));
      part_shift[l] <= 5'd21 - {1'b0, entry[l][15:12]};
      part_bias[l] <= 30'd1 << (5'd20 - {1'b0, entry[l][15:12]});
    end
  end

  // stage 2: 2^(20 - e) - B M, which is the rounding bias plus -(B M)
  logic signed [29:0] rounded [LANES];
  logic [4:0]         shift [LANES];

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      rounded[l] <= $signed(part_bias[l]) - (30'(part_high[l]) <<< 6) - 30'(part_low[l]);
      shift[l] <= part_shift[l];
    end
  end

  // stage 3: shift and saturate
  logic signed [29:0] shifted [LANES];
  logic signed [15:0] clamped [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      shifted[l] = rounded[l] >>> shift[l];
      if (shifted[l][29:15] == {15{shifted[l][29]}}) begin
        clamped[l] = shifted[l][15:0];
      end else if (shifted[l][29]) begin
        clamped[l] = 16'sh8000;
      end else begin
        clamped[l] = 16'sh7fff;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      quotient[l] <= clamped[l];
    end
  end

  // valid, DIV_LATENCY cycles behind the input
  logic [DIV_LATENCY-1:0] valid_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[DIV_LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid_line[DIV_LATENCY-1];

endmodule
