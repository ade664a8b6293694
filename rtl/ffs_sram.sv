// One fakeram_256x128 macro with its channel registers. A far macro registers
// its read request first (cycle 0) and hands the macro's output to the pair's
// read register in the bank in the cycle after the read; a near macro takes
// the request straight from the unit's own address register and has its own
// read register, which gives the word two cycles after the request. Reads take
// the port first, and a write is taken only in a cycle without one.
module ffs_sram #(
  parameter bit FAR = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,

  // read request, and the word: far, the macro's output in the cycle after
  // the read; near, the read register
  input  logic         rd_req,
  input  logic [7:0]   rd_addr,
  output logic         rd_valid,
  output logic [127:0] rd_data,

  // write offered by the bank's queue
  input  logic         wr_req,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,
  output logic         wr_take
);

  logic         read_now;
  logic [7:0]   read_addr;
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_out;
  logic         read_issued;

  // Channel address register
  if (FAR) begin : g_far
    logic       req_q;
    logic [7:0] addr_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        req_q <= 1'b0;
        addr_q <= 8'd0;
      end else begin
        req_q <= rd_req;
        if (rd_req) begin
          addr_q <= rd_addr;
        end
      end
    end

    assign read_now = req_q;
    assign read_addr = addr_q;
  end else begin : g_near
    assign read_now = rd_req;
    assign read_addr = rd_addr;
  end

  // Port arbitration: the read goes first
  assign wr_take = wr_req & ~read_now;
  assign macro_ce = read_now | wr_req;
  assign macro_we = wr_take;
  assign macro_addr = read_now ? read_addr : wr_addr;

  fakeram_256x128 u_macro (
    .rd_out  (macro_out),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (wr_data),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= read_now;
    end
  end

  // Read register, far in the bank and near here, loaded only in the cycle
  // after an issued read
  if (FAR) begin : g_pair_register
    assign rd_valid = read_issued;
    assign rd_data = macro_out;
  end else begin : g_own_register
    logic         read_held;
    logic [127:0] data_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_held <= 1'b0;
      end else begin
        read_held <= read_issued;
      end
    end

    always_ff @(posedge clk) begin
      if (read_issued) begin
        data_q <= macro_out;
      end
    end

    assign rd_valid = read_held;
    assign rd_data = data_q;
  end

endmodule
