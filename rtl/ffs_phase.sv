// Phase output, P6. Each beat reads one height tile and keeps the half of
// the row in turn, so every tile is read twice. Reads are issued against
// credits for a skid FIFO, and the scale pipeline behind it stalls when the
// port register and its one skid entry are both full.
module ffs_phase
  import ffs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // pass control
  input  logic                   start,
  input  logic [15:0]            phase_scale,
  output logic                   done,

  // height memory
  output logic                   hgt_rd_en,
  output logic [1:0]             hgt_rd_macro,
  output logic [7:0]             hgt_rd_addr,
  input  logic                   hgt_rd_valid,
  input  logic [127:0]           hgt_rd_data,

  // phase port
  output logic                   phs_valid,
  output logic                   phs_first,
  output logic [63:0]            phs_data,
  input  logic                   phs_ready
);

  localparam int FIFO_DEPTH = 6;
  localparam int READ_LATENCY = 4;

  // read issue, one beat of raster order per read
  logic        issue_run;
  logic [10:0] issue_beat;
  logic [2:0]  credit;
  logic        issue;
  logic        pop;
  logic [6:0]  issue_x;
  logic [5:0]  issue_y;

  assign issue = issue_run && (credit != 3'd0 || pop);
  assign issue_x = {issue_beat[4:0], 2'b00};
  assign issue_y = issue_beat[10:5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_run <= 1'b0;
      issue_beat <= '0;
      credit <= '0;
    end else if (start) begin
      issue_run <= 1'b1;
      issue_beat <= '0;
      credit <= 3'(FIFO_DEPTH);
    end else begin
      credit <= credit - 3'(issue) + 3'(pop);
      if (issue) begin
        issue_beat <= issue_beat + 11'd1;
        if (issue_beat == 11'd2047) begin
          issue_run <= 1'b0;
        end
      end
    end
  end

  // read request registers and the expected returns
  logic                    rd_en_q;
  logic [1:0]              rd_macro_q;
  logic [7:0]              rd_addr_q;
  logic                    rd_half_q;
  logic [READ_LATENCY-1:0] read_line;
  logic [READ_LATENCY-1:0] half_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en_q <= 1'b0;
      rd_macro_q <= '0;
      rd_addr_q <= '0;
      rd_half_q <= 1'b0;
      read_line <= '0;
      half_line <= '0;
    end else begin
      rd_en_q <= issue;
      if (issue) begin
        rd_macro_q <= hgt_macro(issue_x, issue_y);
        rd_addr_q <= hgt_addr(issue_x, issue_y);
        rd_half_q <= hgt_slot(issue_x, issue_y) >= 3'd4;
      end
      read_line <= {read_line[READ_LATENCY-2:0], rd_en_q};
      half_line <= {half_line[READ_LATENCY-2:0], rd_half_q};
    end
  end

  assign hgt_rd_en = rd_en_q;
  assign hgt_rd_macro = rd_macro_q;
  assign hgt_rd_addr = rd_addr_q;

  read_latency: assert property (@(posedge clk) disable iff (!rst_n) hgt_rd_valid == read_line[READ_LATENCY-1]);

  // skid FIFO of row halves
  logic        push;
  logic [63:0] push_data;
  logic        head_valid;
  logic [63:0] head;

  assign push = read_line[READ_LATENCY-1];
  assign push_data = half_line[READ_LATENCY-1] ? hgt_rd_data[127:64] : hgt_rd_data[63:0];

  ffs_warp_fifo #(
    .WIDTH(64),
    .DEPTH(FIFO_DEPTH)
  ) u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .push(push),
    .push_data(push_data),
    .pop(pop),
    .head_valid(head_valid),
    .head_data(head)
  );

  // scale pipeline, stalled by a full skid entry
  logic        move;
  logic        skid_valid;
  logic [10:0] pop_beat;

  assign move = !skid_valid;
  assign pop = head_valid && move;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_beat <= '0;
    end else if (start) begin
      pop_beat <= '0;
    end else if (pop) begin
      pop_beat <= pop_beat + 11'd1;
    end
  end

  // M1 partial products of h q. The phase is bits 23:8 of h q, and the
  // high product has no bits below 8, so the low one keeps only 23:8.
  logic               m1_valid;
  logic               m1_first;
  logic               m1_last;
  logic [15:0]        m1_low [4];
  logic [15:0]        m1_high [4];
  logic signed [15:0] height [4];
  logic signed [23:0] low_product [4];
  logic [15:0]        scale [4];
  logic signed [8:0]  scale_low [4];
  logic signed [8:0]  scale_high [4];

  // One copy of the scale per point, so that each copy drives one
  // multiplier only.
  always_ff @(posedge clk) begin
    if (start) begin
      for (int p = 0; p < 4; p++) begin
        scale[p] <= phase_scale;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      scale_low[p] = signed'({1'b0, scale[p][7:0]});
      scale_high[p] = signed'({1'b0, scale[p][15:8]});
      height[p] = head[16*p +: 16];
      low_product[p] = 24'(height[p]) * 24'(scale_low[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
    end else if (move) begin
      m1_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      m1_first <= pop_beat == 11'd0;
      m1_last <= pop_beat == 11'd2047;
      for (int p = 0; p < 4; p++) begin
        m1_low[p] <= low_product[p][23:8];
        m1_high[p] <= 16'(height[p]) * 16'(scale_high[p]);
      end
    end
  end

  // M2 phase into the port register, or into the skid entry while the
  // port is blocked. phs_ready arrives late in the cycle, so it steers only
  // these two registers.
  logic        port_free;
  logic        skid_first;
  logic        skid_last;
  logic [63:0] skid_data;
  logic        phs_last;
  logic [63:0] phase;

  assign port_free = !phs_valid || phs_ready;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      phase[16*p +: 16] = m1_low[p] + m1_high[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phs_valid <= 1'b0;
      phs_first <= 1'b0;
      phs_last <= 1'b0;
      skid_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= phs_valid && phs_ready && phs_last;
      if (port_free && skid_valid) begin
        phs_valid <= 1'b1;
        phs_first <= skid_first;
        phs_last <= skid_last;
        skid_valid <= 1'b0;
      end else if (port_free) begin
        phs_valid <= m1_valid;
        phs_first <= m1_valid && m1_first;
        phs_last <= m1_valid && m1_last;
      end else if (m1_valid && move) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_free && skid_valid) begin
      phs_data <= skid_data;
    end else if (port_free && m1_valid && move) begin
      phs_data <= phase;
    end
    if (!port_free && m1_valid && move) begin
      skid_data <= phase;
      skid_first <= m1_first;
      skid_last <= m1_last;
    end
  end

endmodule
