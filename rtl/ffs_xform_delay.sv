// Free-running delay line of DEPTH cycles, without enable or reset.
module ffs_xform_delay #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Every other entry holds the complement, so that each flop takes its
  // neighbour's inverted output directly and the chain needs no inverters.
  logic [WIDTH-1:0] entry [DEPTH];

  always_ff @(posedge clk) begin
    entry[0] <= d;
    for (int i = 1; i < DEPTH; i++) begin
      entry[i] <= ~entry[i-1];
    end
  end

  if (DEPTH % 2 == 1) begin : g_true
    assign q = entry[DEPTH-1];
  end else begin : g_inverted
    assign q = ~entry[DEPTH-1];
  end

endmodule
