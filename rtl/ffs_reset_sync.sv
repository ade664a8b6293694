module ffs_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage;

  // Asserts at once, releases on the second edge after rst_in_n rises
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 1'b0;
      rst_out_n <= 1'b0;
    end else begin
      stage <= 1'b1;
      rst_out_n <= stage;
    end
  end

endmodule
