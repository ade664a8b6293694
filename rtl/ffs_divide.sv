// Spectral divider: c = sat16(rnd(-(B M), 21 - e)) per lane, with the
// exponent e and mantissa M of the reciprocal eigenvalue entry. The product
// is registered, then negated, rounded, shifted and saturated.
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

  // stage 1: B M, the shift 21 - e and the rounding bias. The negation's
  // +1 is folded into the bias, since -(B M) = ~(B M) + 1.
  logic signed [28:0] product [LANES];
  logic [4:0]         shift [LANES];
  logic [29:0]        bias [LANES];
  logic               product_valid;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      product[l] <= 29'($signed(coeff[l])) * 29'($signed({1'b0, entry[l][11:0]}));
      shift[l] <= 5'd21 - {1'b0, entry[l][15:12]};
      bias[l] <= (30'd1 << (5'd20 - {1'b0, entry[l][15:12]})) + 30'd1;
    end
  end

  // stage 2: round half up, shift, saturate
  logic signed [29:0] rounded [LANES];
  logic signed [29:0] shifted [LANES];
  logic signed [15:0] clamped [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      rounded[l] = ~30'(product[l]) + $signed(bias[l]);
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
      out_valid <= product_valid;
    end
  end

endmodule
