// One group of four macros. A far bank takes one read request a cycle on a
// shared bus and returns the word four cycles later, through the read register
// of the macro's channel, which the facing pair shares, and one transport
// register that selects the channel; a near bank gives each macro its own read
// port and returns each word two cycles later. Writes enter a two-entry queue
// (the transport stage for writes) and go to their macro in the first cycle
// that has no read on it.
module ffs_bank #(
  parameter bit FAR = 1'b1,
  localparam int PORTS = FAR ? 1 : 4
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // reads: one shared request (far) or one per macro (near)
  input  logic [PORTS-1:0]          rd_en,
  input  logic [1:0]                rd_macro,
  input  logic [PORTS-1:0][7:0]     rd_addr,
  output logic [PORTS-1:0]          rd_valid,
  output logic [PORTS-1:0][127:0]   rd_data,

  // writes
  input  logic                      wr_en,
  input  logic [1:0]                wr_macro,
  input  logic [7:0]                wr_addr,
  input  logic [127:0]              wr_data,
  output logic                      wr_idle
);

  logic [3:0]          sram_rd_req;
  logic [3:0][7:0]     sram_rd_addr;
  logic [3:0]          sram_rd_valid;
  logic [3:0][127:0]   sram_rd_data;
  logic [3:0]          sram_wr_req;
  logic [3:0]          sram_wr_take;

  logic [1:0]          queue_valid;
  logic [1:0][1:0]     queue_macro;
  logic [1:0][7:0]     queue_addr;
  logic [1:0][127:0]   queue_data;
  logic                pop;
  logic [1:0]          left_valid;
  logic                fill_head;
  logic                fill_tail;

  // Read requests per macro
  if (FAR) begin : g_far_request
    for (genvar m = 0; m < 4; m++) begin : g_macro
      assign sram_rd_req[m] = rd_en[0] & (rd_macro == 2'(m));
      assign sram_rd_addr[m] = rd_addr[0];
    end
  end else begin : g_near_request
    logic unused_macro;

    assign unused_macro = &{1'b0, rd_macro};
    assign sram_rd_req = rd_en;
    assign sram_rd_addr = rd_addr;
  end

  // Write queue: entry 0 is the head
  for (genvar m = 0; m < 4; m++) begin : g_write_request
    assign sram_wr_req[m] = queue_valid[0] & (queue_macro[0] == 2'(m));
  end

  assign pop = |sram_wr_take;
  assign left_valid = pop ? {1'b0, queue_valid[1]} : queue_valid;
  assign fill_head = wr_en & ~left_valid[0];
  assign fill_tail = wr_en & left_valid[0] & ~left_valid[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= 2'b00;
      queue_macro <= '0;
      queue_addr <= '0;
    end else begin
      queue_valid[0] <= left_valid[0] | wr_en;
      queue_valid[1] <= left_valid[1] | (wr_en & left_valid[0]);
      if (fill_head) begin
        queue_macro[0] <= wr_macro;
        queue_addr[0] <= wr_addr;
      end else if (pop) begin
        queue_macro[0] <= queue_macro[1];
        queue_addr[0] <= queue_addr[1];
      end
      if (fill_tail) begin
        queue_macro[1] <= wr_macro;
        queue_addr[1] <= wr_addr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_head) begin
      queue_data[0] <= wr_data;
    end else if (pop) begin
      queue_data[0] <= queue_data[1];
    end
    if (fill_tail) begin
      queue_data[1] <= wr_data;
    end
  end

  assign wr_idle = ~queue_valid[0] & ~wr_en;

  // A unit writes a group at most every second cycle, so two entries are
  // enough unless reads hold one macro for many cycles.
  queue_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(wr_en && left_valid[1]));

  // Macros; 0 and 1 face each other across one channel, 2 and 3 across the next
  ffs_sram #(.FAR(FAR)) u_sram0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .rd_req   (sram_rd_req[0]),
    .rd_addr  (sram_rd_addr[0]),
    .rd_valid (sram_rd_valid[0]),
    .rd_data  (sram_rd_data[0]),
    .wr_req   (sram_wr_req[0]),
    .wr_addr  (queue_addr[0]),
    .wr_data  (queue_data[0]),
    .wr_take  (sram_wr_take[0])
  );

  ffs_sram #(.FAR(FAR)) u_sram1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .rd_req   (sram_rd_req[1]),
    .rd_addr  (sram_rd_addr[1]),
    .rd_valid (sram_rd_valid[1]),
    .rd_data  (sram_rd_data[1]),
    .wr_req   (sram_wr_req[1]),
    .wr_addr  (queue_addr[0]),
    .wr_data  (queue_data[0]),
    .wr_take  (sram_wr_take[1])
  );

  ffs_sram #(.FAR(FAR)) u_sram2 (
    .clk      (clk),
    .rst_n    (rst_n),
    .rd_req   (sram_rd_req[2]),
    .rd_addr  (sram_rd_addr[2]),
    .rd_valid (sram_rd_valid[2]),
    .rd_data  (sram_rd_data[2]),
    .wr_req   (sram_wr_req[2]),
    .wr_addr  (queue_addr[0]),
    .wr_data  (queue_data[0]),
    .wr_take  (sram_wr_take[2])
  );

  ffs_sram #(.FAR(FAR)) u_sram3 (
    .clk      (clk),
    .rst_n    (rst_n),
    .rd_req   (sram_rd_req[3]),
    .rd_addr  (sram_rd_addr[3]),
    .rd_valid (sram_rd_valid[3]),
    .rd_data  (sram_rd_data[3]),
    .wr_req   (sram_wr_req[3]),
    .wr_addr  (queue_addr[0]),
    .wr_data  (queue_data[0]),
    .wr_take  (sram_wr_take[3])
  );

  // Read return
  if (FAR) begin : g_transport
    logic [1:0]         channel_valid;
    logic [1:0][127:0]  channel_data;
    logic               transport_valid;
    logic [127:0]       transport_data;

    // Channel read registers. One read a cycle per bank, so at most one
    // macro of a pair has a word, and the select is never unknown.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        channel_valid <= 2'b00;
        transport_valid <= 1'b0;
      end else begin
        channel_valid[0] <= sram_rd_valid[0] | sram_rd_valid[1];
        channel_valid[1] <= sram_rd_valid[2] | sram_rd_valid[3];
        transport_valid <= |channel_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (sram_rd_valid[0] || sram_rd_valid[1]) begin
        channel_data[0] <= sram_rd_valid[0] ? sram_rd_data[0] : sram_rd_data[1];
      end
      if (sram_rd_valid[2] || sram_rd_valid[3]) begin
        channel_data[1] <= sram_rd_valid[2] ? sram_rd_data[2] : sram_rd_data[3];
      end
      if (|channel_valid) begin
        transport_data <= channel_valid[0] ? channel_data[0] : channel_data[1];
      end
    end

    assign rd_valid[0] = transport_valid;
    assign rd_data[0] = transport_data;
  end else begin : g_direct
    assign rd_valid = sram_rd_valid;
    assign rd_data = sram_rd_data;
  end

endmodule
