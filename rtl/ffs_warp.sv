// Gradient warper. In P1 it reads two height tiles per four points (the
// tile of the current row and the one holding the other neighbour row),
// keeps a sliding window of them and sends each x-adjacent pair's sample
// position and d Lh to the resampler. In P5 it reads the height tiles ahead
// in the order the corrections come, adds each scaled correction as it
// arrives and writes the tile back after its fourth column. Reads are issued
// against credits for a skid FIFO, and the datapath behind the FIFO stalls
// with pt_ready.
module ffs_warp
  import ffs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // pass control: mode 0 is P1, mode 1 is P5
  input  logic                   start,
  input  logic                   mode,
  input  logic                   first_step,
  input  logic [15:0]            disp_scale,
  input  logic [15:0]            disp_recip,
  output logic                   done,

  // height memory
  output logic                   hgt_rd_en,
  output logic [1:0]             hgt_rd_macro,
  output logic [7:0]             hgt_rd_addr,
  input  logic                   hgt_rd_valid,
  input  logic [127:0]           hgt_rd_data,
  output logic                   hgt_wr_en,
  output logic [1:0]             hgt_wr_macro,
  output logic [7:0]             hgt_wr_addr,
  output logic [127:0]           hgt_wr_data,

  // sample points to the resampler, P1
  output logic                   pt_valid,
  input  logic                   pt_ready,
  output logic [6:0]             pt_x,
  output logic [5:0]             pt_y,
  output logic [LANES-1:0][12:0] pt_px,
  output logic [LANES-1:0][11:0] pt_py,
  output logic [LANES-1:0][17:0] pt_dl,

  // height correction from the transform engine, P5
  input  logic                   corr_valid,
  input  logic [LANES-1:0][15:0] corr,
  input  logic [6:0]             corr_x,
  input  logic [5:0]             corr_y
);

  localparam int FIFO_DEPTH = 6;
  localparam int READ_LATENCY = 4;

  function automatic logic signed [13:0] sat14(input logic signed [20:0] value);
    if (value > 21'sd8191) begin
      return 14'sd8191;
    end
    if (value < -21'sd8192) begin
      return -14'sd8192;
    end
    return value[13:0];
  endfunction

  function automatic logic signed [17:0] sat18(input logic signed [28:0] value);
    if (value > 29'sd131071) begin
      return 18'sd131071;
    end
    if (value < -29'sd131072) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

  function automatic logic [15:0] sat16(input logic signed [23:0] value);
    if (value > 24'sd32767) begin
      return 16'h7fff;
    end
    if (value < -24'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // pass state
  logic        p1_run;
  logic        p5_run;
  logic        p1_last;
  logic        p5_last;
  logic [15:0] scale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_run <= 1'b0;
      p5_run <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= p1_last || p5_last;
      if (start) begin
        p1_run <= !mode;
        p5_run <= mode;
      end else begin
        if (p1_last) begin
          p1_run <= 1'b0;
        end
        if (p5_last) begin
          p5_run <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      scale <= mode ? disp_recip : disp_scale;
    end
  end

  // P1 reads go row by row. Each tile column gives the row's own tile and
  // then the tile with the other neighbour row, and one end slot follows
  // row 63. P5 reads every tile once, row pairs in order.
  logic       slot_run;
  logic [6:0] slot_y;
  logic [4:0] slot_g;
  logic       slot_other;
  logic [2:0] credit;
  logic       slot_issue;
  logic       slot_read;
  logic [4:0] other_pair;
  logic [6:0] tile_x;
  logic [1:0] slot_macro;
  logic [7:0] slot_addr;
  logic       fifo_pop;

  assign slot_issue = slot_run && (credit != 3'd0 || fifo_pop);
  assign other_pair = slot_y[0] ? slot_y[5:1] + 5'd1 : slot_y[5:1] - 5'd1;
  assign tile_x = {slot_g, 2'b00};
  assign slot_macro = hgt_macro(tile_x, slot_y[5:0]);
  assign slot_addr = slot_other ? hgt_addr(tile_x, {other_pair, 1'b0}) : hgt_addr(tile_x, slot_y[5:0]);

  // mirrored rows 0 and 63 need no second tile
  always_comb begin
    slot_read = !first_step && !slot_y[6];
    if (slot_other && (slot_y[5:0] == 6'd0 || slot_y[5:0] == 6'd63)) begin
      slot_read = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_run <= 1'b0;
      slot_y <= '0;
      slot_g <= '0;
      slot_other <= 1'b0;
      credit <= '0;
    end else if (start) begin
      slot_run <= 1'b1;
      slot_y <= '0;
      slot_g <= '0;
      slot_other <= 1'b0;
      credit <= 3'(FIFO_DEPTH);
    end else begin
      credit <= credit - 3'(slot_issue) + 3'(fifo_pop);
      if (slot_issue && p5_run) begin
        slot_g <= slot_g + 5'd1;
        if (slot_g == 5'd31) begin
          slot_y <= slot_y + 7'd2;
          if (slot_y[5:1] == 5'd31) begin
            slot_run <= 1'b0;
          end
        end
      end else if (slot_issue) begin
        if (slot_y[6]) begin
          slot_run <= 1'b0;
        end else if (!slot_other) begin
          slot_other <= 1'b1;
        end else begin
          slot_other <= 1'b0;
          slot_g <= slot_g + 5'd1;
          if (slot_g == 5'd31) begin
            slot_y <= slot_y + 7'd1;
          end
        end
      end
    end
  end

  // read request registers, cycle 0 of the read pipeline
  logic                    req_valid;
  logic                    rd_en_q;
  logic [1:0]              rd_macro_q;
  logic [7:0]              rd_addr_q;
  logic [READ_LATENCY-1:0] req_line;
  logic [READ_LATENCY-1:0] read_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      rd_en_q <= 1'b0;
      rd_macro_q <= '0;
      rd_addr_q <= '0;
      req_line <= '0;
      read_line <= '0;
    end else begin
      req_valid <= slot_issue;
      rd_en_q <= slot_issue && slot_read;
      if (slot_issue) begin
        rd_macro_q <= slot_macro;
        rd_addr_q <= slot_addr;
      end
      req_line <= {req_line[READ_LATENCY-2:0], req_valid};
      read_line <= {read_line[READ_LATENCY-2:0], rd_en_q};
    end
  end

  assign hgt_rd_en = rd_en_q;
  assign hgt_rd_macro = rd_macro_q;
  assign hgt_rd_addr = rd_addr_q;

  read_latency: assert property (@(posedge clk) disable iff (!rst_n) hgt_rd_valid == read_line[READ_LATENCY-1]);

  // skid FIFO, where a slot without a read gives zero heights
  logic         fifo_push;
  logic [127:0] fifo_data;
  logic         head_valid;
  logic [127:0] head;
  logic         p1_pop;
  logic         p5_pop;

  assign fifo_push = req_line[READ_LATENCY-1];
  assign fifo_data = read_line[READ_LATENCY-1] ? hgt_rd_data : '0;
  assign fifo_pop = p1_pop || p5_pop;

  ffs_warp_fifo #(
    .WIDTH(128),
    .DEPTH(FIFO_DEPTH)
  ) u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .push(fifo_push),
    .push_data(fifo_data),
    .pop(fifo_pop),
    .head_valid(head_valid),
    .head_data(head)
  );

  // everything behind the FIFO advances together
  logic move;

  assign move = !pt_valid || pt_ready;
  assign p1_pop = p1_run && head_valid && move;

  // P1 consumer position, the slot order again
  logic [6:0] pop_y;
  logic [4:0] pop_g;
  logic       pop_other;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_y <= '0;
      pop_g <= '0;
      pop_other <= 1'b0;
    end else if (start) begin
      pop_y <= '0;
      pop_g <= '0;
      pop_other <= 1'b0;
    end else if (p1_pop) begin
      if (!pop_other && !pop_y[6]) begin
        pop_other <= 1'b1;
      end else begin
        pop_other <= 1'b0;
        pop_g <= pop_g + 5'd1;
        if (pop_g == 5'd31) begin
          pop_y <= pop_y + 7'd1;
        end
      end
    end
  end

  // height window of this tile column, with the previous column's last
  // centre point
  logic signed [15:0] centre_row [4];
  logic signed [15:0] centre_prev;
  logic signed [15:0] north_row [4];
  logic signed [15:0] south_row [4];
  logic signed [15:0] head_row0 [4];
  logic signed [15:0] head_row1 [4];
  logic signed [15:0] fresh_centre [4];
  logic signed [15:0] north_sel [4];
  logic signed [15:0] south_sel [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      head_row0[i] = head[16*i +: 16];
      head_row1[i] = head[64 + 16*i +: 16];
      fresh_centre[i] = pop_y[0] ? head_row1[i] : head_row0[i];
      if (pop_y[0]) begin
        north_sel[i] = north_row[i];
        south_sel[i] = (pop_y[5:0] == 6'd63) ? centre_row[i] : head_row0[i];
      end else begin
        north_sel[i] = (pop_y[5:0] == 6'd0) ? centre_row[i] : head_row1[i];
        south_sel[i] = south_row[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (p1_pop) begin
      if (!pop_other) begin
        centre_prev <= centre_row[3];
        centre_row <= fresh_centre;
        if (pop_y[0]) begin
          north_row <= head_row0;
        end else begin
          south_row <= head_row1;
        end
      end else if (pop_y[0]) begin
        south_row <= south_sel;
      end else begin
        north_row <= north_sel;
      end
    end
  end

  // A row tile pop finishes the pair at x = 4g - 2 (x = 126 of the row
  // above when g = 0), and a neighbour tile pop gives the pair at x = 4g.
  logic               emit;
  logic [6:0]         emit_x;
  logic [5:0]         emit_y;
  logic signed [15:0] west [LANES];
  logic signed [15:0] east [LANES];
  logic signed [15:0] north [LANES];
  logic signed [15:0] south [LANES];
  logic signed [15:0] centre [LANES];

  assign emit = p1_pop && !(!pop_other && pop_g == 5'd0 && pop_y == 7'd0);

  always_comb begin
    if (!pop_other) begin
      emit_x = {pop_g - 5'd1, 2'b10};
      emit_y = (pop_g == 5'd0) ? pop_y[5:0] - 6'd1 : pop_y[5:0];
      west[0] = centre_row[1];
      centre[0] = centre_row[2];
      east[0] = centre_row[3];
      north[0] = north_row[2];
      south[0] = south_row[2];
      west[1] = centre_row[2];
      centre[1] = centre_row[3];
      east[1] = (pop_g == 5'd0) ? centre_row[3] : fresh_centre[0];
      north[1] = north_row[3];
      south[1] = south_row[3];
    end else begin
      emit_x = {pop_g, 2'b00};
      emit_y = pop_y[5:0];
      west[0] = (pop_g == 5'd0) ? centre_row[0] : centre_prev;
      centre[0] = centre_row[0];
      east[0] = centre_row[1];
      north[0] = north_sel[0];
      south[0] = south_sel[0];
      west[1] = centre_row[0];
      centre[1] = centre_row[1];
      east[1] = centre_row[2];
      north[1] = north_sel[1];
      south[1] = south_sel[1];
    end
  end

  // W1 gradient and Laplacian, or the P5 correction
  logic               corr_take;
  logic               w1_valid;
  logic [6:0]         w1_x;
  logic [5:0]         w1_y;
  logic signed [16:0] w1_gx [LANES];
  logic signed [16:0] w1_gy [LANES];
  logic signed [18:0] w1_lap [LANES];

  assign corr_take = p5_run && corr_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w1_valid <= 1'b0;
    end else if (move) begin
      w1_valid <= emit || corr_take;
    end
  end

  always_ff @(posedge clk) begin
    if (move && emit) begin
      w1_x <= emit_x;
      w1_y <= emit_y;
      for (int l = 0; l < LANES; l++) begin
        w1_gx[l] <= 17'(east[l]) - 17'(west[l]);
        w1_gy[l] <= 17'(south[l]) - 17'(north[l]);
        w1_lap[l] <= 19'(west[l]) + 19'(east[l]) + 19'(north[l]) + 19'(south[l]) - (19'(centre[l]) <<< 2);
      end
    end else if (corr_take) begin
      w1_x <= corr_x;
      w1_y <= corr_y;
      for (int l = 0; l < LANES; l++) begin
        w1_gx[l] <= 17'(signed'(corr[l]));
      end
    end
  end

  // W2 partial products, high and low
  logic               w2_valid;
  logic [6:0]         w2_x;
  logic [5:0]         w2_y;
  logic signed [16:0] scale_signed;
  logic [23:0]        w2_gx_low [LANES];
  logic signed [25:0] w2_gx_high [LANES];
  logic [23:0]        w2_gy_low [LANES];
  logic signed [25:0] w2_gy_high [LANES];
  logic [23:0]        w2_lap_low [LANES];
  logic signed [27:0] w2_lap_high [LANES];

  assign scale_signed = signed'({1'b0, scale});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w2_valid <= 1'b0;
    end else if (move) begin
      w2_valid <= w1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (move && w1_valid) begin
      w2_x <= w1_x;
      w2_y <= w1_y;
      for (int l = 0; l < LANES; l++) begin
        w2_gx_low[l] <= 24'(scale) * 24'(w1_gx[l][7:0]);
        w2_gx_high[l] <= 26'(scale_signed) * 26'(w1_gx[l] >>> 8);
        w2_gy_low[l] <= 24'(scale) * 24'(w1_gy[l][7:0]);
        w2_gy_high[l] <= 26'(scale_signed) * 26'(w1_gy[l] >>> 8);
        w2_lap_low[l] <= 24'(scale) * 24'(w1_lap[l][7:0]);
        w2_lap_high[l] <= 28'(scale_signed) * 28'(w1_lap[l] >>> 8);
      end
    end
  end

  // W3 rounded products, cut to the bits that the clamps and P5 use
  logic               w3_valid;
  logic [6:0]         w3_x;
  logic [5:0]         w3_y;
  logic signed [33:0] sum_gx [LANES];
  logic signed [33:0] sum_gy [LANES];
  logic signed [35:0] sum_lap [LANES];
  logic signed [23:0] w3_gx [LANES];
  logic signed [20:0] w3_gy [LANES];
  logic signed [28:0] w3_lap [LANES];
  logic [33:0]        round_g;

  assign round_g = p5_run ? 34'd512 : 34'd4096;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w3_valid <= 1'b0;
    end else if (move) begin
      w3_valid <= w2_valid;
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      sum_gx[l] = (34'(w2_gx_high[l]) <<< 8) + 34'(w2_gx_low[l]) + round_g;
      sum_gy[l] = (34'(w2_gy_high[l]) <<< 8) + 34'(w2_gy_low[l]) + 34'd4096;
      sum_lap[l] = (36'(w2_lap_high[l]) <<< 8) + 36'(w2_lap_low[l]) + 36'd64;
    end
  end

  always_ff @(posedge clk) begin
    if (move && w2_valid) begin
      w3_x <= w2_x;
      w3_y <= w2_y;
      for (int l = 0; l < LANES; l++) begin
        w3_gx[l] <= sum_gx[l][33:10];
        w3_gy[l] <= sum_gy[l][33:13];
        w3_lap[l] <= sum_lap[l][35:7];
      end
    end
  end

  // P1 sample position and d Lh
  logic signed [13:0] ux [LANES];
  logic signed [13:0] uy [LANES];
  logic signed [14:0] px_raw [LANES];
  logic signed [14:0] py_raw [LANES];
  logic [12:0]        px [LANES];
  logic [11:0]        py [LANES];
  logic signed [17:0] dl [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      ux[l] = sat14(w3_gx[l][23:3]);
      uy[l] = sat14(w3_gy[l]);
      dl[l] = sat18(w3_lap[l]);
      px_raw[l] = signed'({2'b00, w3_x[6:1], 1'(l), 6'd0}) + 15'(ux[l]);
      py_raw[l] = signed'({3'b000, w3_y, 6'd0}) + 15'(uy[l]);
      if (px_raw[l] < 15'sd0) begin
        px[l] = '0;
      end else if (px_raw[l] > 15'sd8128) begin
        px[l] = 13'd8128;
      end else begin
        px[l] = px_raw[l][12:0];
      end
      if (py_raw[l] < 15'sd0) begin
        py[l] = '0;
      end else if (py_raw[l] > 15'sd4032) begin
        py[l] = 12'd4032;
      end else begin
        py[l] = py_raw[l][11:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pt_valid <= 1'b0;
    end else if (move) begin
      pt_valid <= w3_valid && p1_run;
    end
  end

  always_ff @(posedge clk) begin
    if (move && w3_valid && p1_run) begin
      pt_x <= w3_x;
      pt_y <= w3_y;
      for (int l = 0; l < LANES; l++) begin
        pt_px[l] <= px[l];
        pt_py[l] <= py[l];
        pt_dl[l] <= dl[l];
      end
    end
  end

  assign p1_last = pt_valid && pt_ready && pt_x == 7'd126 && pt_y == 6'd63;

  // In P5 each column of corrections goes straight into the tile word, whose
  // old heights wait at the FIFO head, and the fourth column sends it.
  logic               p5_item;
  logic               tile_end;
  logic [2:0]         slot [LANES];
  logic signed [15:0] height [LANES];
  logic signed [22:0] update [LANES];
  logic               wr_en_q;
  logic               wr_last_q;
  logic [1:0]         wr_macro_q;
  logic [7:0]         wr_addr_q;
  logic [127:0]       wr_data_q;

  assign p5_item = p5_run && w3_valid;
  assign tile_end = p5_item && w3_x[1:0] == 2'd3;
  assign p5_pop = tile_end;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      slot[l] = hgt_slot(w3_x, w3_y + 6'(l));
      height[l] = head[16*slot[l] +: 16];
      update[l] = w3_gx[l][22:0];
    end
  end

  always_ff @(posedge clk) begin
    if (p5_item) begin
      for (int l = 0; l < LANES; l++) begin
        // Each slot is a constant slice under a compare, because a variable
        // part-select on the left becomes an out-of-range select in the
        // elaborated netlist, which the simulator reads as zero.
        for (int s = 0; s < WORD_POINTS; s++) begin
          if (slot[l] == 3'(s)) begin
            wr_data_q[16*s +: 16] <= sat16(24'(height[l]) + 24'(update[l]));
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en_q <= 1'b0;
      wr_last_q <= 1'b0;
      wr_macro_q <= '0;
      wr_addr_q <= '0;
    end else begin
      wr_en_q <= tile_end;
      wr_last_q <= tile_end && w3_x[6:2] == 5'd31 && w3_y[5:1] == 5'd31;
      if (tile_end) begin
        wr_macro_q <= hgt_macro(w3_x, w3_y);
        wr_addr_q <= hgt_addr(w3_x, w3_y);
      end
    end
  end

  assign p5_last = wr_en_q && wr_last_q;
  assign hgt_wr_en = wr_en_q;
  assign hgt_wr_macro = wr_macro_q;
  assign hgt_wr_addr = wr_addr_q;
  assign hgt_wr_data = wr_data_q;

  // P5 has no back-pressure. The first tile's heights are back 7 cycles
  // after start, so corrections may begin 4 cycles after start.
  corr_never_stalls: assert property (@(posedge clk) disable iff (!rst_n) corr_take |-> move);
  height_in_time: assert property (@(posedge clk) disable iff (!rst_n) p5_item |-> head_valid);

endmodule
