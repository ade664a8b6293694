module ffs_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // No reset: the first stage must see only the foreign signal.
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
