`timescale 1ns / 1ps

// Height bank with the four-cycle read, for the unit benches
module height_bank_model (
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
  input  logic [127:0] wr_data
);

  localparam int QUEUE = 4;

  logic [127:0] mem [4][256];
  logic [127:0] image [1024];

  // address, macro, read and transport registers
  logic         addr_en;
  logic [1:0]   addr_macro;
  logic [7:0]   addr_word;
  logic         valid_line [3];
  logic [127:0] data_line [3];

  // writes waiting per macro
  logic [7:0]   queue_addr [4][QUEUE];
  logic [127:0] queue_data [4][QUEUE];
  int           queue_used [4];
  int           reads;
  int           writes;
  int           write_gap;
  int           close_writes;

  initial begin
    addr_en = 1'b0;
    for (int i = 0; i < 3; i++) begin
      valid_line[i] = 1'b0;
    end
    for (int m = 0; m < 4; m++) begin
      queue_used[m] = 0;
    end
    reads = 0;
    writes = 0;
    write_gap = 100;
    close_writes = 0;
  end

  task automatic load(input string path);
    $readmemh(path, image);
    for (int m = 0; m < 4; m++) begin
      for (int a = 0; a < 256; a++) begin
        mem[m][a] = image[m * 256 + a];
      end
    end
  endtask

  function automatic logic [127:0] word(input int m, input int a);
    return mem[m][a];
  endfunction

  function automatic int pending();
    return queue_used[0] + queue_used[1] + queue_used[2] + queue_used[3];
  endfunction

  always @(posedge clk) begin
    addr_en <= rd_en;
    addr_macro <= rd_macro;
    addr_word <= rd_addr;
    if (rd_en) begin
      reads <= reads + 1;
    end

    // a read goes first, and a write to the same macro waits
    valid_line[0] <= addr_en;
    data_line[0] <= addr_en ? mem[addr_macro][addr_word] : {4{$urandom}};
    for (int m = 0; m < 4; m++) begin
      if (!(addr_en && addr_macro == 2'(m)) && queue_used[m] > 0) begin
        mem[m][queue_addr[m][0]] <= queue_data[m][0];
        for (int i = 0; i < QUEUE - 1; i++) begin
          queue_addr[m][i] <= queue_addr[m][i+1];
          queue_data[m][i] <= queue_data[m][i+1];
        end
        queue_used[m] <= queue_used[m] - 1 + ((wr_en && wr_macro == 2'(m)) ? 1 : 0);
        if (wr_en && wr_macro == 2'(m)) begin
          queue_addr[m][queue_used[m] - 1] <= wr_addr;
          queue_data[m][queue_used[m] - 1] <= wr_data;
        end
      end else if (wr_en && wr_macro == 2'(m)) begin
        if (queue_used[m] == QUEUE) begin
          $error("height write queue overflow");
        end
        queue_addr[m][queue_used[m]] <= wr_addr;
        queue_data[m][queue_used[m]] <= wr_data;
        queue_used[m] <= queue_used[m] + 1;
      end
    end

    // channel read and transport registers
    valid_line[1] <= valid_line[0];
    data_line[1] <= data_line[0];
    valid_line[2] <= valid_line[1];
    data_line[2] <= data_line[1];
    if (!rst_n) begin
      addr_en <= 1'b0;
      for (int m = 0; m < 4; m++) begin
        queue_used[m] <= 0;
      end
      for (int i = 0; i < 3; i++) begin
        valid_line[i] <= 1'b0;
      end
    end

    // at most one write every two cycles
    if (wr_en) begin
      writes <= writes + 1;
      if (write_gap < 2) begin
        close_writes <= close_writes + 1;
      end
      write_gap <= 1;
    end else begin
      write_gap <= write_gap + 1;
    end
  end

  assign rd_valid = valid_line[2];
  assign rd_data = valid_line[2] ? data_line[2] : {4{32'hdead_beef}};

endmodule
