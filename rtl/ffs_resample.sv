// Density resampler for two x-adjacent lanes. Each lane asks up to four TGT
// macros for one word each. When some macro is asked for two different words
// the pair is served lane 0 then lane 1 with one stall cycle, and otherwise
// in one cycle. Behind the TGT read a fixed pipeline interpolates, forms the
// residual and packs four pairs into each WKA row word.
module ffs_resample
  import ffs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // pass control
  input  logic                   start,
  input  logic                   first_step,
  input  logic [15:0]            mean,
  output logic                   done,
  output logic [6:0]             rows_done,
  output logic                   tgt_done,

  // sample points from the warper
  input  logic                   pt_valid,
  output logic                   pt_ready,
  input  logic [6:0]             pt_x,
  input  logic [5:0]             pt_y,
  input  logic [LANES-1:0][12:0] pt_px,
  input  logic [LANES-1:0][11:0] pt_py,
  input  logic [LANES-1:0][17:0] pt_dl,

  // target memory, one port per macro
  output logic [3:0]             tgt_rd_en,
  output logic [3:0][7:0]        tgt_rd_addr,
  input  logic [3:0]             tgt_rd_valid,
  input  logic [3:0][127:0]      tgt_rd_data,

  // residual to work buffer A
  output logic                   wka_wr_en,
  output logic [1:0]             wka_wr_macro,
  output logic [7:0]             wka_wr_addr,
  output logic [127:0]           wka_wr_data
);

  localparam int TGT_LATENCY = 2;

  function automatic logic [15:0] sat16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7fff;
    end
    if (value < -20'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // per-lane corner coordinates and the words they ask of each macro
  logic [6:0] x0 [LANES];
  logic [6:0] x1 [LANES];
  logic [5:0] y0 [LANES];
  logic [5:0] y1 [LANES];
  logic [LANES-1:0][3:0]      want;
  logic [LANES-1:0][3:0][7:0] word;
  logic [6:0] corner_x;
  logic [5:0] corner_y;
  logic       conflict;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      x0[l] = pt_px[l][12:6];
      y0[l] = pt_py[l][11:6];
      x1[l] = (x0[l] == 7'd127) ? x0[l] : x0[l] + 7'd1;
      y1[l] = (y0[l] == 6'd63) ? y0[l] : y0[l] + 6'd1;
      want[l] = '0;
      for (int m = 0; m < 4; m++) begin
        word[l][m] = '0;
      end
      for (int corner = 0; corner < 4; corner++) begin
        corner_x = corner[0] ? x1[l] : x0[l];
        corner_y = corner[1] ? y1[l] : y0[l];
        want[l][row_macro(corner_x, corner_y)] = 1'b1;
        word[l][row_macro(corner_x, corner_y)] = row_addr(corner_x, corner_y);
      end
    end
    conflict = 1'b0;
    for (int m = 0; m < 4; m++) begin
      if (want[0][m] && want[1][m] && word[0][m] != word[1][m]) begin
        conflict = 1'b1;
      end
    end
  end

  // B request register, which holds a conflicting pair for two cycles.
  // pt_ready is a register of its own, so the warper's stall fan-out starts
  // at a flop.
  logic               ready_q;
  logic               b_valid;
  logic               b_conflict;
  logic               b_second;
  logic               b_last;
  logic [LANES-1:0][3:0]      b_want;
  logic [LANES-1:0][3:0][7:0] b_word;
  logic [3:0]         b_x0 [LANES];
  logic [3:0]         b_x1 [LANES];
  logic               b_y0 [LANES];
  logic               b_y1 [LANES];
  logic [5:0]         b_fx [LANES];
  logic [5:0]         b_fy [LANES];
  logic signed [17:0] b_dl [LANES];
  logic [LANES-1:0]   serve;

  assign pt_ready = ready_q;
  assign serve[0] = b_valid && !b_second;
  assign serve[1] = b_valid && (!b_conflict || b_second);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
      b_valid <= 1'b0;
      b_conflict <= 1'b0;
      b_second <= 1'b0;
      b_last <= 1'b0;
      for (int l = 0; l < LANES; l++) begin
        b_want[l] <= '0;
        for (int m = 0; m < 4; m++) begin
          b_word[l][m] <= '0;
        end
      end
    end else begin
      b_second <= !ready_q;
      ready_q <= !ready_q || !(pt_valid && conflict);
      if (pt_ready) begin
        b_valid <= pt_valid;
        if (pt_valid) begin
          b_conflict <= conflict;
          b_last <= pt_x == 7'd126 && pt_y == 6'd63;
          b_want <= want;
          b_word <= word;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pt_ready && pt_valid) begin
      for (int l = 0; l < LANES; l++) begin
        b_x0[l] <= x0[l][3:0];
        b_x1[l] <= x1[l][3:0];
        b_y0[l] <= y0[l][0];
        b_y1[l] <= y1[l][0];
        b_fx[l] <= pt_px[l][5:0];
        b_fy[l] <= pt_py[l][5:0];
        b_dl[l] <= signed'(pt_dl[l]);
      end
    end
  end

  stall_register: assert property (@(posedge clk) disable iff (!rst_n) pt_ready == !(b_valid && b_conflict && !b_second));

  // C address registers, cycle 0 of the TGT read. tgt_done pulses in the
  // cycle after the last read request.
  logic [3:0]      c_en;
  logic [3:0][7:0] c_addr;
  logic            c_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_en <= '0;
      c_addr <= '0;
      c_last <= 1'b0;
      tgt_done <= 1'b0;
    end else begin
      c_last <= serve[1] && b_last;
      tgt_done <= c_last;
      for (int m = 0; m < 4; m++) begin
        c_en[m] <= (serve[0] && b_want[0][m]) || (serve[1] && b_want[1][m]);
        if (serve[0] && b_want[0][m]) begin
          c_addr[m] <= b_word[0][m];
        end else if (serve[1] && b_want[1][m]) begin
          c_addr[m] <= b_word[1][m];
        end
      end
    end
  end

  assign tgt_rd_en = c_en;
  assign tgt_rd_addr = c_addr;

  // lane data waiting for the read
  localparam int SIDE_STAGES = TGT_LATENCY + 1;

  // Packed arrays, [stage][lane][bit]: the stage and lane registers are the
  // same as before, and each stays a plain register vector.
  logic [SIDE_STAGES-1:0][LANES-1:0]        side_valid;
  logic [SIDE_STAGES-1:0][LANES-1:0][3:0]   side_x0;
  logic [SIDE_STAGES-1:0][LANES-1:0][3:0]   side_x1;
  logic [SIDE_STAGES-1:0][LANES-1:0]        side_y0;
  logic [SIDE_STAGES-1:0][LANES-1:0]        side_y1;
  logic [SIDE_STAGES-1:0][LANES-1:0][5:0]   side_fx;
  logic [SIDE_STAGES-1:0][LANES-1:0][5:0]   side_fy;
  logic [SIDE_STAGES-1:0][LANES-1:0][17:0]  side_dl;
  logic [TGT_LATENCY-1:0][3:0]              read_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SIDE_STAGES; s++) begin
        for (int l = 0; l < LANES; l++) begin
          side_valid[s][l] <= 1'b0;
        end
      end
      for (int s = 0; s < TGT_LATENCY; s++) begin
        read_line[s] <= '0;
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        side_valid[0][l] <= serve[l];
      end
      for (int s = 1; s < SIDE_STAGES; s++) begin
        side_valid[s] <= side_valid[s-1];
      end
      read_line[0] <= c_en;
      for (int s = 1; s < TGT_LATENCY; s++) begin
        read_line[s] <= read_line[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (serve[l]) begin
        side_x0[0][l] <= b_x0[l];
        side_x1[0][l] <= b_x1[l];
        side_y0[0][l] <= b_y0[l];
        side_y1[0][l] <= b_y1[l];
        side_fx[0][l] <= b_fx[l];
        side_fy[0][l] <= b_fy[l];
        side_dl[0][l] <= b_dl[l];
      end
    end
    for (int s = 1; s < SIDE_STAGES; s++) begin
      for (int l = 0; l < LANES; l++) begin
        if (side_valid[s-1][l]) begin
          side_x0[s][l] <= side_x0[s-1][l];
          side_x1[s][l] <= side_x1[s-1][l];
          side_y0[s][l] <= side_y0[s-1][l];
          side_y1[s][l] <= side_y1[s-1][l];
          side_fx[s][l] <= side_fx[s-1][l];
          side_fy[s][l] <= side_fy[s-1][l];
          side_dl[s][l] <= side_dl[s-1][l];
        end
      end
    end
  end

  tgt_latency: assert property (@(posedge clk) disable iff (!rst_n) tgt_rd_valid == read_line[TGT_LATENCY-1]);
  no_stall_in_step_one: assert property (@(posedge clk) disable iff (!rst_n) !(first_step && !pt_ready));

  // D corner points, straight from the bank's read register
  localparam int READ_STAGE = SIDE_STAGES - 1;

  logic signed [15:0] t00 [LANES];
  logic signed [15:0] t10 [LANES];
  logic signed [15:0] t01 [LANES];
  logic signed [15:0] t11 [LANES];
  logic [LANES-1:0]   d_valid;
  logic signed [15:0] d_t00 [LANES];
  logic signed [15:0] d_t10 [LANES];
  logic signed [15:0] d_t01 [LANES];
  logic signed [15:0] d_t11 [LANES];
  logic [5:0]         d_fx [LANES];
  logic [5:0]         d_fy [LANES];
  logic signed [17:0] d_dl [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      t00[l] = tgt_rd_data[row_macro(7'(side_x0[READ_STAGE][l]), 6'(side_y0[READ_STAGE][l]))][16*row_slot(7'(side_x0[READ_STAGE][l])) +: 16];
      t10[l] = tgt_rd_data[row_macro(7'(side_x1[READ_STAGE][l]), 6'(side_y0[READ_STAGE][l]))][16*row_slot(7'(side_x1[READ_STAGE][l])) +: 16];
      t01[l] = tgt_rd_data[row_macro(7'(side_x0[READ_STAGE][l]), 6'(side_y1[READ_STAGE][l]))][16*row_slot(7'(side_x0[READ_STAGE][l])) +: 16];
      t11[l] = tgt_rd_data[row_macro(7'(side_x1[READ_STAGE][l]), 6'(side_y1[READ_STAGE][l]))][16*row_slot(7'(side_x1[READ_STAGE][l])) +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        d_valid[l] <= 1'b0;
      end
    end else begin
      d_valid <= side_valid[READ_STAGE];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (side_valid[READ_STAGE][l]) begin
        d_t00[l] <= t00[l];
        d_t10[l] <= t10[l];
        d_t01[l] <= t01[l];
        d_t11[l] <= t11[l];
        d_fx[l] <= side_fx[READ_STAGE][l];
        d_fy[l] <= side_fy[READ_STAGE][l];
        d_dl[l] <= side_dl[READ_STAGE][l];
      end
    end
  end

  // E differences of the corner points
  logic [LANES-1:0]   e_valid;
  logic signed [15:0] e_t00 [LANES];
  logic signed [16:0] e_dx0 [LANES];
  logic signed [16:0] e_dy [LANES];
  logic signed [17:0] e_dxy [LANES];
  logic [5:0]         e_fx [LANES];
  logic [5:0]         e_fy [LANES];
  logic signed [17:0] e_dl [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        e_valid[l] <= 1'b0;
      end
    end else begin
      e_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (d_valid[l]) begin
        e_t00[l] <= d_t00[l];
        e_dx0[l] <= 17'(d_t10[l]) - 17'(d_t00[l]);
        e_dy[l] <= 17'(d_t01[l]) - 17'(d_t00[l]);
        e_dxy[l] <= 18'(d_t11[l]) - 18'(d_t01[l]) - 18'(d_t10[l]) + 18'(d_t00[l]);
        e_fx[l] <= d_fx[l];
        e_fy[l] <= d_fy[l];
        e_dl[l] <= d_dl[l];
      end
    end
  end

  // F a0 and a1 - a0 along x
  logic [LANES-1:0]   f_valid;
  logic signed [22:0] f_a0 [LANES];
  logic signed [23:0] f_da [LANES];
  logic [5:0]         f_fy [LANES];
  logic signed [17:0] f_dl [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        f_valid[l] <= 1'b0;
      end
    end else begin
      f_valid <= e_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (e_valid[l]) begin
        f_a0[l] <= (23'(e_t00[l]) <<< 6) + 23'(e_dx0[l]) * 23'(signed'({1'b0, e_fx[l]}));
        f_da[l] <= (24'(e_dy[l]) <<< 6) + 24'(e_dxy[l]) * 24'(signed'({1'b0, e_fx[l]}));
        f_fy[l] <= e_fy[l];
        f_dl[l] <= e_dl[l];
      end
    end
  end

  // G along y, rounded
  logic [LANES-1:0]   g_valid;
  logic signed [29:0] g_sum [LANES];
  logic signed [16:0] g_t [LANES];
  logic signed [17:0] g_dl [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      g_sum[l] = (30'(f_a0[l]) <<< 6) + 30'(f_da[l]) * 30'(signed'({1'b0, f_fy[l]})) + 30'sd2048;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        g_valid[l] <= 1'b0;
      end
    end else begin
      g_valid <= f_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (f_valid[l]) begin
        g_t[l] <= g_sum[l][28:12];
        g_dl[l] <= f_dl[l];
      end
    end
  end

  // H residual
  logic [LANES-1:0] h_valid;
  logic [15:0] h_r [LANES];
  logic [15:0] mean_q;

  always_ff @(posedge clk) begin
    if (start) begin
      mean_q <= mean;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        h_valid[l] <= 1'b0;
      end
    end else begin
      h_valid <= g_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (g_valid[l]) begin
        h_r[l] <= sat16(20'(signed'(mean_q)) - 20'(g_t[l]) - 20'(g_dl[l]));
      end
    end
  end

  // row word assembly, in raster order
  logic [1:0]   pair_slot;
  logic [3:0]   word_x;
  logic [5:0]   word_y;
  logic         word_full;
  logic [127:0] word_data;
  logic         wr_en_q;
  logic         wr_row_end_q;
  logic         wr_last_q;
  logic [1:0]   wr_macro_q;
  logic [7:0]   wr_addr_q;

  assign word_full = h_valid[1] && pair_slot == 2'd3;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      // Each slot is a constant slice under a compare, because a variable
      // part-select on the left becomes an out-of-range select in the
      // elaborated netlist, which the simulator reads as zero.
      for (int p = 0; p < 4; p++) begin
        if (h_valid[l] && pair_slot == 2'(p)) begin
          word_data[32*p + 16*l +: 16] <= h_r[l];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_slot <= '0;
      word_x <= '0;
      word_y <= '0;
      wr_en_q <= 1'b0;
      wr_row_end_q <= 1'b0;
      wr_last_q <= 1'b0;
      wr_macro_q <= '0;
      wr_addr_q <= '0;
      rows_done <= '0;
      done <= 1'b0;
    end else begin
      wr_en_q <= word_full;
      wr_row_end_q <= word_full && word_x == 4'd15;
      wr_last_q <= word_full && word_x == 4'd15 && word_y == 6'd63;
      done <= wr_en_q && wr_last_q;
      if (word_full) begin
        wr_macro_q <= row_macro({word_x, 3'd0}, word_y);
        wr_addr_q <= row_addr({word_x, 3'd0}, word_y);
      end
      if (start) begin
        pair_slot <= '0;
        word_x <= '0;
        word_y <= '0;
        rows_done <= '0;
      end else begin
        if (h_valid[1]) begin
          pair_slot <= pair_slot + 2'd1;
        end
        if (word_full) begin
          word_x <= word_x + 4'd1;
          if (word_x == 4'd15) begin
            word_y <= word_y + 6'd1;
          end
        end
        if (wr_en_q && wr_row_end_q) begin
          rows_done <= rows_done + 7'd1;
        end
      end
    end
  end

  assign wka_wr_en = wr_en_q;
  assign wka_wr_macro = wr_macro_q;
  assign wka_wr_addr = wr_addr_q;
  assign wka_wr_data = word_data;

endmodule
