module ffs_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n,
  output logic rst_copy_n
);

  logic stage;

  // Asserts at once, releases on the second edge after rst_in_n rises. The
  // copy serves the few loads that need a fast reset (port gates, clock-gate
  // forcing), away from the main output's fan-out to every flop. It follows
  // the main output, one edge later, because the first stage of a
  // synchronizer may feed nothing but the second.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 1'b0;
      rst_out_n <= 1'b0;
      rst_copy_n <= 1'b0;
    end else begin
      stage <= 1'b1;
      rst_out_n <= stage;
      rst_copy_n <= rst_out_n;
    end
  end

endmodule
