// Behavioural model of one memory group for the transform engine bench:
// four 256 x 128 macros, one read and one write port, four-cycle reads,
// reads first and a write queue for writes that meet a read.
module ffs_xform_tb_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rd_en,
  input  logic [1:0]   rd_macro,
  input  logic [7:0]   rd_addr,
  output logic         rd_valid,
  output logic [127:0] rd_data,
  input  logic         wr_en,
  input  logic [1:0]   wr_macro,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,
  output int           errors = 0
);

  logic [127:0] mem [4][256];

  logic [3:0]   valid_line = '0;
  logic [127:0] data_line [4];

  logic [1:0]   queue_macro [$];
  logic [7:0]   queue_addr [$];
  logic [127:0] queue_data [$];
  logic         wrote_last = 1'b0;

  // requests count only once reset has acted on the engine
  always @(posedge clk) begin
    if (!rst_n) begin
      valid_line <= '0;
    end else begin
      // reads first
      valid_line <= {valid_line[2:0], rd_en};
    end
    data_line[0] <= rst_n && rd_en ? mem[rd_macro][rd_addr] : 'x;
    for (int i = 1; i < 4; i++) begin
      data_line[i] <= data_line[i-1];
    end
    if (rst_n && ($isunknown(rd_en) || (rd_en && $isunknown({rd_macro, rd_addr})))) begin
      $error("bank: unknown read request");
      errors <= errors + 1;
    end

    // the oldest waiting write, unless a read takes its macro
    if (queue_macro.size() > 0 && !(rst_n && rd_en && rd_macro == queue_macro[0])) begin
      mem[queue_macro[0]][queue_addr[0]] <= queue_data[0];
      void'(queue_macro.pop_front());
      void'(queue_addr.pop_front());
      void'(queue_data.pop_front());
    end

    if (rst_n && ($isunknown(wr_en) || (wr_en && $isunknown({wr_macro, wr_addr})))) begin
      $error("bank: unknown write request");
      errors <= errors + 1;
    end
    if (rst_n && wr_en) begin
      if (wrote_last) begin
        $error("bank: two writes in successive cycles");
        errors <= errors + 1;
      end
      if (queue_macro.size() > 2) begin
        $error("bank: write queue overflow");
        errors <= errors + 1;
      end
      queue_macro.push_back(wr_macro);
      queue_addr.push_back(wr_addr);
      queue_data.push_back(wr_data);
    end
    wrote_last <= rst_n && wr_en;
  end

  assign rd_valid = valid_line[3];
  assign rd_data = valid_line[3] ? data_line[3] : 'x;

  function automatic bit idle();
    return queue_macro.size() == 0;
  endfunction

endmodule
