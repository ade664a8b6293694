// Replace-write simulation model of the fakeram_256x128 macro
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS = 128;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg [BITS-1:0] rd_out;
  input [ADDR_WIDTH-1:0] addr_in;
  input we_in;
  input [BITS-1:0] wd_in;
  input clk;
  input ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  integer index;

  // The array starts unknown, as the kit's does.
  initial begin
    for (index = 0; index < WORD_DEPTH; index = index + 1) begin
      mem[index] = {BITS{1'bx}};
    end
  end

  // A write replaces the word. The kit's model ORs it into the old word,
  // which leaves every zero bit written over an unknown one unknown.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (index = 0; index < WORD_DEPTH; index = index + 1) begin
          mem[index] <= {BITS{1'bx}};
        end
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b0) begin
      rd_out <= {BITS{1'bx}};
    end else begin
      // Unknown enable: a write may have happened anywhere
      for (index = 0; index < WORD_DEPTH; index = index + 1) begin
        mem[index] <= {BITS{1'bx}};
      end
      rd_out <= {BITS{1'bx}};
    end
  end

endmodule
