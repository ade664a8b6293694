`timescale 1ns / 1ps

// Target bank with the two-cycle read, for the unit benches
module target_bank_model (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       rd_en,
  input  logic [3:0][7:0]  rd_addr,
  output logic [3:0]       rd_valid,
  output logic [3:0][127:0] rd_data
);

  logic [127:0] mem [4][256];
  logic [127:0] image [1024];
  logic [3:0]   macro_valid;
  logic [127:0] macro_data [4];
  logic [3:0]   read_valid;
  logic [127:0] read_data [4];

  initial begin
    macro_valid = '0;
    read_valid = '0;
  end

  task automatic load(input string path);
    $readmemh(path, image);
    for (int m = 0; m < 4; m++) begin
      for (int a = 0; a < 256; a++) begin
        mem[m][a] = image[m * 256 + a];
      end
    end
  endtask

  always @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      macro_valid[m] <= rd_en[m];
      macro_data[m] <= rd_en[m] ? mem[m][rd_addr[m]] : {4{$urandom}};
      read_valid[m] <= macro_valid[m];
      read_data[m] <= macro_data[m];
    end
    if (!rst_n) begin
      macro_valid <= '0;
      read_valid <= '0;
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      rd_valid[m] = read_valid[m];
      rd_data[m] = read_data[m];
    end
  end

endmodule
