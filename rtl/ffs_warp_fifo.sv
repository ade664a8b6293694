// Skid FIFO for fixed-latency read data. Entry 0 is always the head, so the
// consumer reads a register and never a read-side mux.
module ffs_warp_fifo #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  // occupancy as a thermometer code
  logic [DEPTH-1:0]            used;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH:0]              used_ext;

  assign used_ext = {1'b0, used};
  assign head_valid = used[0];
  assign head_data = entry[0];

  // occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
    end else if (push && !pop) begin
      used <= {used[DEPTH-2:0], 1'b1};
    end else if (pop && !push) begin
      used <= {1'b0, used[DEPTH-1:1]};
    end
  end

  // shift on pop, push into the first free entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic last_used;
    logic first_free;

    assign last_used = used_ext[i] && !used_ext[i+1];
    if (i == 0) begin : g_head
      assign first_free = !used[0];
    end else begin : g_tail
      assign first_free = used_ext[i-1] && !used_ext[i];
    end

    always_ff @(posedge clk) begin
      if (pop && push && last_used) begin
        entry[i] <= push_data;
      end else if (pop && used_ext[i+1]) begin
        entry[i] <= entry[(i + 1) % DEPTH];
      end else if (!pop && push && first_free) begin
        entry[i] <= push_data;
      end
    end
  end

  // credit keeps both sides in range
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && used[DEPTH-1]));
  no_underflow: assert property (@(posedge clk) disable iff (!rst_n) !(pop && !used[0]));

endmodule
