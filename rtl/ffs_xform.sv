// Transform engine for passes P2 to P5. Each lane is a radix-2 DIF pipeline
// of single-delay-feedback units with delays 1, 2, 4 up to 32 and a last
// unit of 1 or 64, and a transform of 64 skips the first unit. P3 and P4 run
// a column per lane and P5 a row per lane, while P2 takes one row at a time
// and its first butterfly feeds the two half-length transforms in the lanes.
// The lanes run offset by each unit's delay, so one twiddle multiplier per
// unit serves both.
module ffs_xform
  import ffs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // pass control
  input  logic                   start,
  input  logic [1:0]             pass,
  output logic                   done,
  input  logic [6:0]             p1_rows,

  // work buffer A
  output logic                   wka_rd_en,
  output logic [1:0]             wka_rd_macro,
  output logic [7:0]             wka_rd_addr,
  input  logic                   wka_rd_valid,
  input  logic [127:0]           wka_rd_data,
  output logic                   wka_wr_en,
  output logic [1:0]             wka_wr_macro,
  output logic [7:0]             wka_wr_addr,
  output logic [127:0]           wka_wr_data,

  // work buffer B
  output logic                   wkb_rd_en,
  output logic [1:0]             wkb_rd_macro,
  output logic [7:0]             wkb_rd_addr,
  input  logic                   wkb_rd_valid,
  input  logic [127:0]           wkb_rd_data,
  output logic                   wkb_wr_en,
  output logic [1:0]             wkb_wr_macro,
  output logic [7:0]             wkb_wr_addr,
  output logic [127:0]           wkb_wr_data,

  // eigenvalue grid, P3
  output logic                   eig_rd_en,
  output logic [1:0]             eig_rd_macro,
  output logic [7:0]             eig_rd_addr,
  input  logic                   eig_rd_valid,
  input  logic [127:0]           eig_rd_data,

  // divider, P3
  output logic                   div_valid,
  output logic [LANES-1:0][15:0] div_coeff,
  output logic [LANES-1:0][15:0] div_entry,
  input  logic                   div_out_valid,
  input  logic [LANES-1:0][15:0] div_quotient,

  // height correction to the warper, P5
  output logic                   corr_valid,
  output logic [LANES-1:0][15:0] corr,
  output logic [6:0]             corr_x,
  output logic [5:0]             corr_y
);

  // pass control

  logic is_p2;
  logic is_p3;
  logic is_p4;
  logic is_p5;
  logic finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      is_p2 <= 1'b0;
      is_p3 <= 1'b0;
      is_p4 <= 1'b0;
      is_p5 <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= finish;
      if (start) begin
        is_p2 <= pass == XFORM_P2;
        is_p3 <= pass == XFORM_P3;
        is_p4 <= pass == XFORM_P4;
        is_p5 <= pass == XFORM_P5;
      end
    end
  end

  logic long_mode;
  logic inverse;

  assign long_mode = is_p5;
  assign inverse = is_p4 || is_p5;

  // Sample t of a transform of 64 holds position {t1,t2,t3,t4,t5,t0} and
  // gives index {t0,t5,t4,t3,t2,t1}. In P5, sample t holds position
  // bitrev(t) ^ 1111110 and gives index t ^ 0111111, which puts even x out
  // first in descending order and odd x after them in ascending order.
  function automatic logic [5:0] short_position(input logic [5:0] t);
    return {t[1], t[2], t[3], t[4], t[5], t[0]};
  endfunction

  function automatic logic [5:0] short_index(input logic [5:0] t);
    return {t[0], t[5], t[4], t[3], t[2], t[1]};
  endfunction

  function automatic logic [6:0] long_position(input logic [6:0] t);
    return {~t[0], ~t[1], ~t[2], ~t[3], ~t[4], ~t[5], t[6]};
  endfunction

  // read side, one sample a cycle

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_WAIT,
    READ_RUN
  } read_state_t;

  read_state_t read_state;
  logic        read_on;
  logic [11:0] read_index;
  logic [4:0]  target_pair;
  logic [4:0]  target_last;
  logic        rows_ready;
  logic [3:0]  ready_count;
  logic [3:0]  idle_count;
  logic        read_last;
  logic        pair_end;

  assign read_on = read_state == READ_RUN;
  assign target_pair = read_index[11:7] + {4'd0, read_state == READ_RUN};
  assign rows_ready = p1_rows >= {1'b0, target_pair, 1'b0} + 7'd2;
  assign read_last = read_index == 12'd4095;
  assign pair_end = read_index[6:0] == 7'd127;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
      read_index <= 12'd0;
      ready_count <= 4'd0;
      idle_count <= 4'd0;
      target_last <= 5'd0;
    end else begin
      target_last <= target_pair;
      if (!rows_ready || target_pair != target_last) begin
        ready_count <= 4'd0;
      end else if (ready_count != 4'd8) begin
        ready_count <= ready_count + 4'd1;
      end
      if (idle_count != 4'd8) begin
        idle_count <= idle_count + 4'd1;
      end
      case (read_state)
        READ_IDLE: begin
          if (start) begin
            read_index <= 12'd0;
            idle_count <= 4'd8;
            read_state <= pass == XFORM_P2 ? READ_WAIT : READ_RUN;
          end
        end
        READ_WAIT: begin
          if (ready_count == 4'd8 && idle_count == 4'd8) begin
            read_state <= READ_RUN;
          end
        end
        default: begin
          read_index <= read_index + 12'd1;
          if (read_last) begin
            read_state <= READ_IDLE;
          end else if (is_p2 && pair_end && ready_count != 4'd8) begin
            // P2 waits for P1 at a row-pair boundary. The pause must last
            // at least 8 cycles, or the lanes could both need a shared
            // multiplier at the edge of the gap.
            read_state <= READ_WAIT;
            idle_count <= 4'd0;
          end
        end
      endcase
    end
  end

  // read requests
  logic       req_a;
  logic       req_b;
  logic [1:0] req_macro;
  logic [7:0] req_addr;
  logic [1:0] req_role;

  // P2: words q and 15-q of the row, in the first half of the row only
  logic [5:0] p2_row;
  logic [3:0] p2_q;
  logic [3:0] p2_word;
  logic [6:0] p2_x;

  assign p2_row = read_index[11:6];
  assign p2_q = {read_index[1], read_index[2], read_index[3], read_index[4]};
  assign p2_word = p2_q ^ {4{read_index[4] ^ read_index[0]}};
  assign p2_x = {p2_word, 3'd0};

  // P3: column pairs (0,1), (64,65), (2,3), (66,67) and so on
  logic [6:0] p3_kx;
  logic [5:0] p3_pos;
  logic [5:0] p3_y;

  assign p3_kx = {read_index[6], read_index[11:7], 1'b0};
  assign p3_pos = short_position(read_index[5:0]);
  assign p3_y = p3_pos[5] ? 6'(7'd127 - {p3_pos, 1'b0}) : {p3_pos[4:0], 1'b0};

  // P4: per group of four samples, the mirror words of the even and odd
  // slots and the group's own word
  logic [6:0] p4_kx;
  logic [3:0] p4_group;
  logic [3:0] p4_key;

  assign p4_kx = {1'b0, read_index[11:6]};
  assign p4_group = {read_index[2], read_index[3], read_index[4], read_index[5]};

  always_comb begin
    case (read_index[1:0])
      2'd0: p4_key = 4'd0 - p4_group;
      2'd1: p4_key = p4_group;
      default: p4_key = ~p4_group;
    endcase
  end

  // P5: positions p and p+64 share a word, and so do 128-p and 64-p
  logic [4:0] p5_pair;
  logic [5:0] p5_low;
  logic [5:0] p5_col;

  assign p5_pair = read_index[11:7];
  assign p5_low = {~read_index[1], ~read_index[2], ~read_index[3],
                   ~read_index[4], ~read_index[5], read_index[6]};
  assign p5_col = read_index[0] ? 6'd0 - p5_low : p5_low;

  always_comb begin
    req_a = 1'b0;
    req_b = 1'b0;
    req_macro = 2'd0;
    req_addr = 8'd0;
    req_role = read_index[1:0];
    if (read_on) begin
      if (is_p2) begin
        req_a = !read_index[5];
        req_macro = row_macro(p2_x, p2_row);
        req_addr = row_addr(p2_x, p2_row);
      end else if (is_p3) begin
        req_b = 1'b1;
        req_macro = xrow_macro(p3_kx, p3_y);
        req_addr = xrow_addr(p3_kx, p3_y);
      end else if (is_p4) begin
        req_a = read_index[1:0] != 2'd3;
        req_macro = xcol_macro(p4_kx, {1'b0, p4_key, 1'b0});
        req_addr = xcol_addr(p4_kx, {1'b0, p4_key, 1'b0});
      end else begin
        req_b = 1'b1;
        req_macro = xpair_macro({1'b0, p5_col}, {p5_pair, 1'b0});
        req_addr = xpair_addr({1'b0, p5_col}, {p5_pair, 1'b0});
      end
    end
  end

  logic [1:0] rd_macro;
  logic [7:0] rd_addr;

  // Macro addresses change only with a request, so that they are never
  // unknown after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_macro <= 2'd0;
      rd_addr <= 8'd0;
    end else if (req_a || req_b) begin
      rd_macro <= req_macro;
      rd_addr <= req_addr;
    end
  end

  assign wka_rd_macro = rd_macro;
  assign wka_rd_addr = rd_addr;
  assign wkb_rd_macro = rd_macro;
  assign wkb_rd_addr = rd_addr;

  // read data expected four cycles after each request
  logic [3:0]       wka_expect;
  logic [3:0]       wkb_expect;
  logic [3:0]       eig_expect;
  logic [4:0][1:0]  role_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wka_rd_en <= 1'b0;
      wkb_rd_en <= 1'b0;
      wka_expect <= 4'd0;
      wkb_expect <= 4'd0;
      eig_expect <= 4'd0;
    end else begin
      wka_rd_en <= req_a;
      wkb_rd_en <= req_b;
      wka_expect <= {wka_expect[2:0], wka_rd_en};
      wkb_expect <= {wkb_expect[2:0], wkb_rd_en};
      eig_expect <= {eig_expect[2:0], eig_rd_en};
    end
  end

  always_ff @(posedge clk) begin
    role_line <= {role_line[3:0], req_role};
  end

  assert property (@(posedge clk) disable iff (!rst_n) wka_rd_valid == wka_expect[3]);
  assert property (@(posedge clk) disable iff (!rst_n) wkb_rd_valid == wkb_expect[3]);
  assert property (@(posedge clk) disable iff (!rst_n) eig_rd_valid == eig_expect[3]);

  // read words. In P4 word_prev and word_odd hold the mirror words of the
  // even and odd slots.
  logic [127:0] word_now;
  logic [127:0] word_prev;
  logic [127:0] word_odd;
  logic [127:0] read_word;
  logic         read_arrives;
  logic [1:0]   arrive_role;

  assign read_arrives = wka_expect[3] || wkb_expect[3];
  assign read_word = wka_expect[3] ? wka_rd_data : wkb_rd_data;
  assign arrive_role = role_line[4];

  always_ff @(posedge clk) begin
    if (read_arrives && (!is_p4 || arrive_role == 2'd1)) begin
      word_now <= read_word;
    end
    if (is_p4) begin
      if (read_arrives && arrive_role == 2'd0) begin
        word_prev <= read_word;
      end
    end else begin
      word_prev <= word_now;
    end
    if (is_p4 && read_arrives && arrive_role == 2'd2) begin
      word_odd <= read_word;
    end
  end

  function automatic logic [15:0] slot16(input logic [127:0] word, input logic [2:0] slot);
    return word[16*slot +: 16];
  endfunction

  // sample side, seven cycles behind the read side

  logic [6:0]  sample_line;
  logic        sample_on;
  logic [11:0] sample_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_line <= 7'd0;
      sample_index <= 12'd0;
    end else begin
      sample_line <= {sample_line[5:0], read_on};
      if (start) begin
        sample_index <= 12'd0;
      end else if (sample_on) begin
        sample_index <= sample_index + 12'd1;
      end
    end
  end

  assign sample_on = sample_line[6];

  // P2: the first half of a row comes from the two words and the second
  // half from the same words 32 cycles later
  logic [15:0] p2_even [4];
  logic [15:0] p2_odd [4];
  logic [15:0] p2_keep [4];
  logic [31:0] p2_late_in;
  logic [31:0] p2_late;
  logic [15:0] p2_a;
  logic [15:0] p2_b;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      // word q came second when t[4] is set
      p2_even[i] = slot16(sample_index[4] ? word_now : word_prev, 3'(2 * i));
      p2_odd[i] = slot16(sample_index[4] ? word_prev : word_now, 3'(7 - 2 * i));
    end
  end

  ffs_xform_delay #(.WIDTH(32), .DEPTH(32)) u_p2_late (
    .clk (clk),
    .d   (p2_late_in),
    .q   (p2_late)
  );

  always_comb begin
    if (sample_index[0]) begin
      p2_a = p2_keep[0];
      p2_b = p2_keep[1];
      p2_late_in = {p2_keep[2], p2_keep[3]};
    end else begin
      p2_a = p2_even[0];
      p2_b = p2_odd[0];
      p2_late_in = {p2_even[2], p2_odd[2]};
    end
  end

  always_ff @(posedge clk) begin
    if (!sample_index[0]) begin
      p2_keep[0] <= p2_even[1];
      p2_keep[1] <= p2_odd[1];
      p2_keep[2] <= p2_even[3];
      p2_keep[3] <= p2_odd[3];
    end
  end

  // P2 cross-lane butterfly on v[j] and v[j+64]
  logic               cross_valid;
  logic               cross_start;
  logic [5:0]         cross_idx;
  logic [15:0]        cross_a;
  logic [15:0]        cross_b;
  logic signed [24:0] cross_sum;
  logic signed [24:0] cross_dif;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_valid <= 1'b0;
      cross_start <= 1'b0;
    end else begin
      cross_valid <= is_p2 && sample_on;
      cross_start <= sample_index[5:0] == 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    cross_idx <= sample_index[5:0];
    if (sample_index[5]) begin
      cross_a <= p2_late[31:16];
      cross_b <= p2_late[15:0];
    end else begin
      cross_a <= p2_a;
      cross_b <= p2_b;
    end
  end

  // v = x << 7
  assign cross_sum = 25'($signed({cross_a, 7'd0})) + 25'($signed({cross_b, 7'd0}));
  assign cross_dif = 25'($signed({cross_a, 7'd0})) - 25'($signed({cross_b, 7'd0}));

  // P3 inputs
  logic [6:0] in3_kx;
  logic [5:0] in3_pos;
  logic [5:0] in3_y;
  logic       in3_valid;
  logic       in3_start;
  logic [15:0] in3_x [2];

  assign in3_kx = {sample_index[6], sample_index[11:7], 1'b0};
  assign in3_pos = short_position(sample_index[5:0]);
  assign in3_y = in3_pos[5] ? 6'(7'd127 - {in3_pos, 1'b0}) : {in3_pos[4:0], 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in3_valid <= 1'b0;
      in3_start <= 1'b0;
    end else begin
      in3_valid <= is_p3 && sample_on;
      in3_start <= sample_index[5:0] == 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    in3_x[0] <= slot16(word_prev, xrow_slot(in3_kx, in3_y));
    in3_x[1] <= slot16(word_prev, xrow_slot(in3_kx + 7'd1, in3_y));
  end

  // P4: X[k] and X[64-k] of columns kx and kx+64
  logic [6:0]  in4_kx;
  logic [5:0]  in4_k;
  logic [5:0]  in4_q;
  logic [15:0] in4_p [2];
  logic [15:0] in4_m [2];

  assign in4_kx = {1'b0, sample_index[11:6]};
  assign in4_k = short_position(sample_index[5:0]);
  assign in4_q = 6'd0 - in4_k;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      in4_p[l] = slot16(word_now, xcol_slot(in4_kx + 7'(64 * l), in4_k));
      if (in4_k == 6'd0) begin
        in4_m[l] = 16'd0;
      end else begin
        in4_m[l] = slot16(sample_index[0] ? word_odd : word_prev, xcol_slot(in4_kx + 7'(64 * l), in4_q));
      end
    end
  end

  // P5: X[p] and X[128-p] of rows 2m and 2m+1. Lane 1 runs a cycle behind
  // lane 0, and the second sample of each pair is kept a cycle.
  logic [5:0]  in5_y;
  logic [6:0]  in5_p;
  logic [6:0]  in5_q;
  logic [15:0] in5_p_new [2];
  logic [15:0] in5_m_new [2];
  logic [15:0] in5_p_keep [2];
  logic [15:0] in5_m_keep [2];
  logic [15:0] in5_p_now [2];
  logic [15:0] in5_m_now [2];
  logic [6:0]  in5_p_next;

  assign in5_y = {sample_index[11:7], 1'b0};
  assign in5_p = long_position(sample_index[6:0]);
  assign in5_q = 7'd0 - in5_p;
  assign in5_p_next = long_position({sample_index[6:1], 1'b1});

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      in5_p_new[l] = slot16(word_prev, xpair_slot(in5_p, in5_y + 6'(l)));
      if (in5_p == 7'd0) begin
        in5_m_new[l] = 16'd0;
      end else begin
        in5_m_new[l] = slot16(word_now, xpair_slot(in5_q, in5_y + 6'(l)));
      end
      in5_p_now[l] = sample_index[0] ? in5_p_keep[l] : in5_p_new[l];
      in5_m_now[l] = sample_index[0] ? in5_m_keep[l] : in5_m_new[l];
    end
  end

  always_ff @(posedge clk) begin
    if (!sample_index[0]) begin
      for (int l = 0; l < 2; l++) begin
        in5_p_keep[l] <= slot16(word_prev, xpair_slot(in5_p_next, in5_y + 6'(l)));
        in5_m_keep[l] <= in5_p_next == 7'd0 ? 16'd0 : slot16(word_now, xpair_slot(7'd0 - in5_p_next, in5_y + 6'(l)));
      end
    end
  end

  logic               in5_late_valid;
  logic               in5_late_start;
  logic [6:0]         in5_late_index;
  logic [15:0]        in5_late_p;
  logic [15:0]        in5_late_m;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in5_late_valid <= 1'b0;
      in5_late_start <= 1'b0;
    end else begin
      in5_late_valid <= is_p5 && sample_on;
      in5_late_start <= sample_index[6:0] == 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    in5_late_index <= in5_p;
    in5_late_p <= in5_p_now[1];
    in5_late_m <= in5_m_now[1];
  end

  // rotations, after the transform in P2 and P3 and before it in P4 and P5

  logic               rot_in_valid [2];
  logic               rot_in_start [2];
  logic [6:0]         rot_in_index [2];
  logic signed [23:0] rot_in_re [2];
  logic signed [23:0] rot_in_im [2];
  logic               rot_valid [2];
  logic               rot_start [2];
  logic signed [23:0] rot_re [2];
  logic signed [23:0] rot_im [2];

  logic               chain_valid [2];
  logic               chain_start [2];
  logic [6:0]         chain_idx [2];
  logic signed [23:0] chain_re [2];
  logic signed [23:0] chain_im [2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      if (is_p2 || is_p3) begin
        rot_in_valid[l] = chain_valid[l];
        rot_in_start[l] = chain_start[l];
        rot_in_index[l] = is_p2 ? {short_index(chain_idx[l][5:0]), 1'(l)} : {short_index(chain_idx[l][5:0]), 1'b0};
        rot_in_re[l] = chain_re[l];
        rot_in_im[l] = chain_im[l];
      end else if (is_p4) begin
        rot_in_valid[l] = sample_on;
        rot_in_start[l] = sample_index[5:0] == 6'd0;
        rot_in_index[l] = {in4_k, 1'b0};
        rot_in_re[l] = 24'($signed(in4_p[l]));
        rot_in_im[l] = 24'($signed(in4_m[l]));
      end else if (l == 0) begin
        rot_in_valid[l] = is_p5 && sample_on;
        rot_in_start[l] = sample_index[6:0] == 7'd0;
        rot_in_index[l] = in5_p;
        rot_in_re[l] = 24'($signed(in5_p_now[0]));
        rot_in_im[l] = 24'($signed(in5_m_now[0]));
      end else begin
        rot_in_valid[l] = in5_late_valid;
        rot_in_start[l] = in5_late_start;
        rot_in_index[l] = in5_late_index;
        rot_in_re[l] = 24'($signed(in5_late_p));
        rot_in_im[l] = 24'($signed(in5_late_m));
      end
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_rotate
    ffs_xform_rotate u_rotate (
      .clk       (clk),
      .rst_n     (rst_n),
      .forward   (is_p2 || is_p3),
      .in_valid  (rot_in_valid[l]),
      .in_start  (rot_in_start[l]),
      .in_index  (rot_in_index[l]),
      .in_re     (rot_in_re[l]),
      .in_im     (rot_in_im[l]),
      .out_valid (rot_valid[l]),
      .out_start (rot_start[l]),
      .out_re    (rot_re[l]),
      .out_im    (rot_im[l])
    );
  end

  // Units 0 to 3 share one multiplier each between the lanes, so lane 1
  // must reach them 1, 2, 4 and 8 cycles behind lane 0.

  // unit 0, whose multiplier also serves P2's cross-lane butterfly
  logic               sdf0_valid [2];
  logic               sdf0_start [2];
  logic [6:0]         sdf0_idx [2];
  logic               sdf0_diff [2];
  logic signed [24:0] sdf0_re [2];
  logic signed [24:0] sdf0_im [2];
  logic               share0_in_valid [2];
  logic               share0_in_start [2];
  logic [6:0]         share0_in_idx [2];
  logic               share0_in_diff [2];
  logic signed [24:0] share0_in_re [2];
  logic signed [24:0] share0_in_im [2];
  logic               share0_valid [2];
  logic               share0_start [2];
  logic signed [23:0] share0_re [2];
  logic signed [23:0] share0_im [2];

  for (genvar l = 0; l < 2; l++) begin : g_unit0
    ffs_xform_sdf #(.DEPTH(1), .LAST(0)) u_sdf (
      .clk       (clk),
      .rst_n     (rst_n),
      .long_mode (long_mode),
      .variant   (is_p5),
      .in_valid  (rot_valid[l] && is_p5),
      .in_start  (rot_start[l]),
      .in_re     (rot_re[l]),
      .in_im     (rot_im[l]),
      .out_valid (sdf0_valid[l]),
      .out_start (sdf0_start[l]),
      .out_idx   (sdf0_idx[l]),
      .out_diff  (sdf0_diff[l]),
      .out_re    (sdf0_re[l]),
      .out_im    (sdf0_im[l])
    );
  end

  always_comb begin
    if (is_p2) begin
      for (int l = 0; l < 2; l++) begin
        share0_in_valid[l] = cross_valid;
        share0_in_start[l] = cross_start;
        share0_in_idx[l] = {1'b0, cross_idx};
        share0_in_im[l] = 25'sd0;
      end
      share0_in_diff[0] = 1'b0;
      share0_in_diff[1] = 1'b1;
      share0_in_re[0] = cross_sum;
      share0_in_re[1] = cross_dif;
    end else begin
      share0_in_valid = sdf0_valid;
      share0_in_start = sdf0_start;
      share0_in_idx = sdf0_idx;
      share0_in_diff = sdf0_diff;
      share0_in_re = sdf0_re;
      share0_in_im = sdf0_im;
    end
  end

  ffs_xform_share #(.UNIT(0)) u_share0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .long_mode (long_mode),
    .inverse   (inverse),
    .in_valid  (share0_in_valid),
    .in_start  (share0_in_start),
    .in_idx    (share0_in_idx),
    .in_diff   (share0_in_diff),
    .in_re     (share0_in_re),
    .in_im     (share0_in_im),
    .out_valid (share0_valid),
    .out_start (share0_start),
    .out_re    (share0_re),
    .out_im    (share0_im)
  );

  // unit 1 inputs
  logic               unit1_valid [2];
  logic               unit1_start [2];
  logic signed [23:0] unit1_re [2];
  logic signed [23:0] unit1_im [2];
  logic               mode_valid [2];
  logic               mode_start [2];
  logic signed [23:0] mode_re [2];
  logic signed [23:0] mode_im [2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      if (is_p3) begin
        mode_valid[l] = in3_valid;
        mode_start[l] = in3_start;
        mode_re[l] = 24'($signed({in3_x[l], 7'd0}));
        mode_im[l] = 24'sd0;
      end else if (is_p4) begin
        mode_valid[l] = rot_valid[l];
        mode_start[l] = rot_start[l];
        mode_re[l] = rot_re[l];
        mode_im[l] = rot_im[l];
      end else begin
        mode_valid[l] = share0_valid[l];
        mode_start[l] = share0_start[l];
        mode_re[l] = share0_re[l];
        mode_im[l] = share0_im[l];
      end
    end
  end

  assign unit1_valid[0] = mode_valid[0];
  assign unit1_start[0] = mode_start[0];
  assign unit1_re[0] = mode_re[0];
  assign unit1_im[0] = mode_im[0];

  ffs_xform_lane #(.DEPTH(2), .SHORTEN(1)) u_lane1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .short_mode (is_p5),
    .in_valid   (mode_valid[1]),
    .in_start   (mode_start[1]),
    .in_re      (mode_re[1]),
    .in_im      (mode_im[1]),
    .out_valid  (unit1_valid[1]),
    .out_start  (unit1_start[1]),
    .out_re     (unit1_re[1]),
    .out_im     (unit1_im[1])
  );

  // units 1 to 3
  logic               sdf_valid [1:3][2];
  logic               sdf_start [1:3][2];
  logic [6:0]         sdf_idx [1:3][2];
  logic               sdf_diff [1:3][2];
  logic signed [24:0] sdf_re [1:3][2];
  logic signed [24:0] sdf_im [1:3][2];
  logic               twid_valid [1:3][2];
  logic               twid_start [1:3][2];
  logic signed [23:0] twid_re [1:3][2];
  logic signed [23:0] twid_im [1:3][2];
  logic               stage_valid [1:4][2];
  logic               stage_start [1:4][2];
  logic signed [23:0] stage_re [1:4][2];
  logic signed [23:0] stage_im [1:4][2];

  assign stage_valid[1] = unit1_valid;
  assign stage_start[1] = unit1_start;
  assign stage_re[1] = unit1_re;
  assign stage_im[1] = unit1_im;

  for (genvar u = 1; u <= 3; u++) begin : g_shared
    for (genvar l = 0; l < 2; l++) begin : g_lane
      ffs_xform_sdf #(.DEPTH(1 << u), .LAST(0)) u_sdf (
        .clk       (clk),
        .rst_n     (rst_n),
        .long_mode (long_mode),
        .variant   (is_p5),
        .in_valid  (stage_valid[u][l]),
        .in_start  (stage_start[u][l]),
        .in_re     (stage_re[u][l]),
        .in_im     (stage_im[u][l]),
        .out_valid (sdf_valid[u][l]),
        .out_start (sdf_start[u][l]),
        .out_idx   (sdf_idx[u][l]),
        .out_diff  (sdf_diff[u][l]),
        .out_re    (sdf_re[u][l]),
        .out_im    (sdf_im[u][l])
      );
    end

    ffs_xform_share #(.UNIT(u)) u_share (
      .clk       (clk),
      .rst_n     (rst_n),
      .long_mode (long_mode),
      .inverse   (inverse),
      .in_valid  (sdf_valid[u]),
      .in_start  (sdf_start[u]),
      .in_idx    (sdf_idx[u]),
      .in_diff   (sdf_diff[u]),
      .in_re     (sdf_re[u]),
      .in_im     (sdf_im[u]),
      .out_valid (twid_valid[u]),
      .out_start (twid_start[u]),
      .out_re    (twid_re[u]),
      .out_im    (twid_im[u])
    );

    // lane offsets
    assign stage_valid[u+1][0] = twid_valid[u][0];
    assign stage_start[u+1][0] = twid_start[u][0];
    assign stage_re[u+1][0] = twid_re[u][0];
    assign stage_im[u+1][0] = twid_im[u][0];

    if (u == 3) begin : g_direct
      assign stage_valid[u+1][1] = twid_valid[u][1];
      assign stage_start[u+1][1] = twid_start[u][1];
      assign stage_re[u+1][1] = twid_re[u][1];
      assign stage_im[u+1][1] = twid_im[u][1];
    end else begin : g_offset
      ffs_xform_lane #(.DEPTH(1 << u)) u_lane (
        .clk        (clk),
        .rst_n      (rst_n),
        .short_mode (1'b0),
        .in_valid   (twid_valid[u][1]),
        .in_start   (twid_start[u][1]),
        .in_re      (twid_re[u][1]),
        .in_im      (twid_im[u][1]),
        .out_valid  (stage_valid[u+1][1]),
        .out_start  (stage_start[u+1][1]),
        .out_re     (stage_re[u+1][1]),
        .out_im     (stage_im[u+1][1])
      );
    end
  end

  // units 4 to 6, one set per lane
  logic               sdf4_valid [2];
  logic               sdf4_start [2];
  logic [6:0]         sdf4_idx [2];
  logic               sdf4_diff [2];
  logic signed [24:0] sdf4_re [2];
  logic signed [24:0] sdf4_im [2];
  logic               twid4_valid [2];
  logic               twid4_start [2];
  logic signed [23:0] twid4_re [2];
  logic signed [23:0] twid4_im [2];
  logic               sdf5_valid [2];
  logic               sdf5_start [2];
  logic [6:0]         sdf5_idx [2];
  logic               sdf5_diff [2];
  logic signed [24:0] sdf5_re [2];
  logic signed [24:0] sdf5_im [2];
  logic               twid5_valid [2];
  logic               twid5_start [2];
  logic signed [23:0] twid5_re [2];
  logic signed [23:0] twid5_im [2];
  logic               sdf6_valid [2];
  logic               sdf6_start [2];
  logic [6:0]         sdf6_idx [2];
  logic               sdf6_diff [2];
  logic signed [24:0] sdf6_re [2];
  logic signed [24:0] sdf6_im [2];
  logic [6:0]         unused_slot [2];

  for (genvar l = 0; l < 2; l++) begin : g_tail
    ffs_xform_sdf #(.DEPTH(16), .LAST(0)) u_sdf4 (
      .clk       (clk),
      .rst_n     (rst_n),
      .long_mode (long_mode),
      .variant   (is_p5),
      .in_valid  (stage_valid[4][l]),
      .in_start  (stage_start[4][l]),
      .in_re     (stage_re[4][l]),
      .in_im     (stage_im[4][l]),
      .out_valid (sdf4_valid[l]),
      .out_start (sdf4_start[l]),
      .out_idx   (sdf4_idx[l]),
      .out_diff  (sdf4_diff[l]),
      .out_re    (sdf4_re[l]),
      .out_im    (sdf4_im[l])
    );

    ffs_xform_fixed u_fixed4 (
      .clk       (clk),
      .rst_n     (rst_n),
      .long_mode (long_mode),
      .inverse   (inverse),
      .in_valid  (sdf4_valid[l]),
      .in_start  (sdf4_start[l]),
      .in_idx    (sdf4_idx[l]),
      .in_diff   (sdf4_diff[l]),
      .in_re     (sdf4_re[l]),
      .in_im     (sdf4_im[l]),
      .out_valid (twid4_valid[l]),
      .out_start (twid4_start[l]),
      .out_re    (twid4_re[l]),
      .out_im    (twid4_im[l])
    );

    ffs_xform_sdf #(.DEPTH(32), .LAST(0)) u_sdf5 (
      .clk       (clk),
      .rst_n     (rst_n),
      .long_mode (long_mode),
      .variant   (is_p5),
      .in_valid  (twid4_valid[l]),
      .in_start  (twid4_start[l]),
      .in_re     (twid4_re[l]),
      .in_im     (twid4_im[l]),
      .out_valid (sdf5_valid[l]),
      .out_start (sdf5_start[l]),
      .out_idx   (sdf5_idx[l]),
      .out_diff  (sdf5_diff[l]),
      .out_re    (sdf5_re[l]),
      .out_im    (sdf5_im[l])
    );

    ffs_xform_round #(.QUARTER(1)) u_round5 (
      .clk       (clk),
      .rst_n     (rst_n),
      .long_mode (long_mode),
      .inverse   (inverse),
      .in_valid  (sdf5_valid[l]),
      .in_start  (sdf5_start[l]),
      .in_idx    (sdf5_idx[l]),
      .in_diff   (sdf5_diff[l]),
      .in_re     (sdf5_re[l]),
      .in_im     (sdf5_im[l]),
      .out_valid (twid5_valid[l]),
      .out_start (twid5_start[l]),
      .out_idx   (unused_slot[l]),
      .out_re    (twid5_re[l]),
      .out_im    (twid5_im[l])
    );

    ffs_xform_sdf #(.DEPTH(64), .LAST(1)) u_sdf6 (
      .clk       (clk),
      .rst_n     (rst_n),
      .long_mode (long_mode),
      .variant   (1'b0),
      .in_valid  (twid5_valid[l]),
      .in_start  (twid5_start[l]),
      .in_re     (twid5_re[l]),
      .in_im     (twid5_im[l]),
      .out_valid (sdf6_valid[l]),
      .out_start (sdf6_start[l]),
      .out_idx   (sdf6_idx[l]),
      .out_diff  (sdf6_diff[l]),
      .out_re    (sdf6_re[l]),
      .out_im    (sdf6_im[l])
    );

    ffs_xform_round #(.QUARTER(0)) u_round6 (
      .clk       (clk),
      .rst_n     (rst_n),
      .long_mode (long_mode),
      .inverse   (inverse),
      .in_valid  (sdf6_valid[l]),
      .in_start  (sdf6_start[l]),
      .in_idx    (sdf6_idx[l]),
      .in_diff   (sdf6_diff[l]),
      .in_re     (sdf6_re[l]),
      .in_im     (sdf6_im[l]),
      .out_valid (chain_valid[l]),
      .out_start (chain_start[l]),
      .out_idx   (chain_idx[l]),
      .out_re    (chain_re[l]),
      .out_im    (chain_im[l])
    );
  end

  // results, X[k] after P2 and P3 and g(Z) after P4 and P5

  logic               forward_mode;
  logic               inv_valid [2];
  logic               inv_start [2];
  logic signed [15:0] inv_value [2];
  logic signed [23:0] inv_half [2];
  logic               lane_valid [2];
  logic               lane_start [2];
  logic [15:0]        lane_value [2];

  assign forward_mode = is_p2 || is_p3;

  function automatic logic signed [15:0] sat16(input logic signed [23:0] v);
    if (v[23:15] == {9{v[15]}}) begin
      return v[15:0];
    end else if (v[23]) begin
      return 16'sh8000;
    end else begin
      return 16'sh7fff;
    end
  endfunction

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      // rnd(v, 1) for P4
      inv_half[l] = 24'((25'(chain_re[l]) + 25'sd1) >>> 1);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      inv_value[l] <= sat16(is_p4 ? inv_half[l] : chain_re[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < 2; l++) begin
        inv_valid[l] <= 1'b0;
        inv_start[l] <= 1'b0;
      end
    end else begin
      for (int l = 0; l < 2; l++) begin
        inv_valid[l] <= chain_valid[l] && !forward_mode;
        inv_start[l] <= chain_start[l];
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      lane_valid[l] = forward_mode ? rot_valid[l] : inv_valid[l];
      lane_start[l] = forward_mode ? rot_start[l] : inv_start[l];
      lane_value[l] = forward_mode ? rot_re[l][15:0] : inv_value[l];
    end
  end

  logic        result_valid;
  logic        result_start;
  logic [15:0] result_lane0;
  logic [15:0] result_lane1;
  logic [6:0]  result_count;
  logic [6:0]  result_slot;
  logic [5:0]  result_block;
  logic [5:0]  result_block_now;
  logic        result_seen;

  // lane 0 waits eight cycles for lane 1
  ffs_xform_delay #(.WIDTH(16), .DEPTH(8)) u_align (
    .clk (clk),
    .d   (lane_value[0]),
    .q   (result_lane0)
  );

  assign result_lane1 = lane_value[1];
  assign result_valid = lane_valid[1];
  assign result_start = lane_start[1];
  assign result_slot = result_start ? 7'd0 : result_count;
  assign result_block_now = !result_start ? result_block : (result_seen ? result_block + 6'd1 : 6'd0);

  always_ff @(posedge clk) begin
    if (result_valid) begin
      result_count <= result_slot + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_block <= 6'd0;
      result_seen <= 1'b0;
    end else if (start) begin
      result_block <= 6'd0;
      result_seen <= 1'b0;
    end else if (result_valid && result_start) begin
      result_block <= result_block_now;
      result_seen <= 1'b1;
    end
  end

  // writes

  logic         wr_req_a;
  logic         wr_req_b;
  logic [1:0]   wr_req_macro;
  logic [7:0]   wr_req_addr;
  logic [127:0] wr_req_data;
  logic [10:0]  wr_count;

  // P2 tiles
  logic [127:0] row_word;
  logic [127:0] row_full;
  logic [6:0]   row_kx;

  assign row_kx = {short_index(result_slot[5:0]), 1'b0};

  always_comb begin
    row_full = row_word;

    // Each slot is a constant slice under a compare, because a variable
    // part-select on the left becomes an out-of-range select in the
    // elaborated netlist, which the simulator reads as zero.
    for (int s = 0; s < 4; s++) begin
      if ({result_slot[0], result_slot[1]} == 2'(s)) begin
        row_full[32*s +: 16] = result_lane0;
        row_full[32*s + 16 +: 16] = result_lane1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      row_word <= row_full;
    end
  end

  // P3: divider, then columns kx and kx+1 wait 64 cycles to meet kx+64
  // and kx+65 in the next column pair
  logic [6:0]  dv_kx;
  logic [127:0] eig_word;

  assign dv_kx = {result_block_now[0], result_block_now[5:1], 1'b0};

  // The entry slots come from the pass counters, whose select lines fan
  // out over both 128-bit words, so they get a register stage of their own
  // before the divider's inputs.
  logic [127:0]           entry_word;
  logic [LANES-1:0][15:0] entry_coeff;
  logic [2:0]             entry_slot0;
  logic [2:0]             entry_slot1;
  logic                   entry_valid;

  always_ff @(posedge clk) begin
    if (eig_expect[3]) begin
      eig_word <= eig_rd_data;
    end
    entry_word <= eig_word;
    entry_coeff <= {result_lane1, result_lane0};
    entry_slot0 <= row_slot(dv_kx);
    entry_slot1 <= row_slot(dv_kx + 7'd1);
    div_coeff <= entry_coeff;
    div_entry <= {slot16(entry_word, entry_slot1), slot16(entry_word, entry_slot0)};
  end

  // quotients expected DIV_LATENCY cycles after each divider input
  logic [DIV_LATENCY-1:0] div_expect;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      div_valid <= 1'b0;
      div_expect <= '0;
    end else begin
      entry_valid <= is_p3 && result_valid;
      div_valid <= entry_valid;
      div_expect <= {div_expect[DIV_LATENCY-2:0], div_valid};
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) div_out_valid == div_expect[DIV_LATENCY-1]);

  // Eigenvalue requests, five cycles ahead of the divider input. The line
  // from the chain output spans the four-cycle rotation, so it must change
  // with the rotation's latency.
  localparam int ENTRY_DELAY = 6;

  logic [6:0]  entry_count;
  logic [6:0]  entry_slot;
  logic [5:0]  entry_block;
  logic [5:0]  entry_block_now;
  logic        entry_seen;
  logic [ENTRY_DELAY-1:0]      entry_line_valid;
  logic [ENTRY_DELAY-1:0][9:0] entry_line;
  logic [6:0]  entry_kx;
  logic [5:0]  entry_ky;

  assign entry_slot = chain_start[0] ? 7'd0 : entry_count;
  assign entry_block_now = !chain_start[0] ? entry_block : (entry_seen ? entry_block + 6'd1 : 6'd0);

  always_ff @(posedge clk) begin
    if (chain_valid[0]) begin
      entry_count <= entry_slot + 7'd1;
    end
    entry_line <= {entry_line[ENTRY_DELAY-2:0], entry_block_now[0], entry_block_now[5:3], short_index(entry_slot[5:0])};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_block <= 6'd0;
      entry_seen <= 1'b0;
      entry_line_valid <= '0;
      eig_rd_en <= 1'b0;
    end else begin
      if (start) begin
        entry_block <= 6'd0;
        entry_seen <= 1'b0;
      end else if (chain_valid[0] && chain_start[0]) begin
        entry_block <= entry_block_now;
        entry_seen <= 1'b1;
      end
      entry_line_valid <= {entry_line_valid[ENTRY_DELAY-2:0], is_p3 && chain_valid[0]};
      eig_rd_en <= entry_line_valid[ENTRY_DELAY-1];
    end
  end

  // column pair c starts at kx = 64 c[0] + 2 c[5:1], and its EIG word
  // needs kx[6:3] only
  assign entry_kx = {entry_line[ENTRY_DELAY-1][9:6], 3'd0};
  assign entry_ky = entry_line[ENTRY_DELAY-1][5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eig_rd_macro <= 2'd0;
      eig_rd_addr <= 8'd0;
    end else if (entry_line_valid[ENTRY_DELAY-1]) begin
      eig_rd_macro <= row_macro(entry_kx, entry_ky);
      eig_rd_addr <= row_addr(entry_kx, entry_ky);
    end
  end

  logic [11:0]  quot_count;
  logic [31:0]  quot_old;
  logic [127:0] col_word_a;
  logic [127:0] col_word_b;
  logic [127:0] col_full_a;
  logic [127:0] col_full_b;
  logic [127:0] col_pend;
  logic [1:0]   col_pend_wait;
  logic [7:0]   col_pend_addr;
  logic [1:0]   col_pend_macro;
  logic [6:0]   col_kx;
  logic [5:0]   col_ky;

  ffs_xform_delay #(.WIDTH(32), .DEPTH(64)) u_pair (
    .clk (clk),
    .d   (div_quotient),
    .q   (quot_old)
  );

  assign col_kx = {1'b0, quot_count[11:7], 1'b0};
  assign col_ky = short_index(quot_count[5:0]);

  always_comb begin
    col_full_a = col_word_a;
    col_full_b = col_word_b;

    // constant slices, as in the P2 tile above
    for (int s = 0; s < 4; s++) begin
      if ({quot_count[0], quot_count[1]} == 2'(s)) begin
        col_full_a[16*s +: 16] = quot_old[15:0];
        col_full_a[64 + 16*s +: 16] = div_quotient[0];
        col_full_b[16*s +: 16] = quot_old[31:16];
        col_full_b[64 + 16*s +: 16] = div_quotient[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (div_out_valid) begin
      col_word_a <= col_full_a;
      col_word_b <= col_full_b;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quot_count <= 12'd0;
      col_pend_wait <= 2'd0;
    end else begin
      if (start) begin
        quot_count <= 12'd0;
      end else if (div_out_valid) begin
        quot_count <= quot_count + 12'd1;
      end
      if (div_out_valid && quot_count[6] && quot_count[1:0] == 2'd3) begin
        col_pend_wait <= 2'd2;
      end else if (col_pend_wait != 2'd0) begin
        col_pend_wait <= col_pend_wait - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (div_out_valid && quot_count[6] && quot_count[1:0] == 2'd3) begin
      col_pend <= col_full_b;
      col_pend_macro <= xcol_macro(col_kx + 7'd1, col_ky);
      col_pend_addr <= xcol_addr(col_kx + 7'd1, col_ky);
    end
  end

  // P4: rows 2m and 2m+1 come from mirror samples, so the first half of
  // each column waits in a stack of 32
  logic [31:0]  stack [32];
  logic [31:0]  stack_top;
  logic [127:0] pair_word;
  logic [127:0] pair_full;
  logic [6:0]   pair_kx;
  logic [5:0]   pair_y;

  assign stack_top = stack[0];

  always_ff @(posedge clk) begin
    if (is_p4 && result_valid) begin
      if (!result_slot[5]) begin
        stack[0] <= {result_lane1, result_lane0};
        for (int i = 1; i < 32; i++) begin
          stack[i] <= stack[i-1];
        end
      end else begin
        for (int i = 0; i < 31; i++) begin
          stack[i] <= stack[i+1];
        end
      end
    end
  end

  assign pair_kx = {1'b0, result_block_now};
  assign pair_y = {1'b1, result_slot[4:1], 1'b0};

  always_comb begin
    pair_full = pair_word;
    if (!result_slot[0]) begin
      pair_full[16*3'b010 +: 16] = result_lane0;
      pair_full[16*3'b011 +: 16] = stack_top[15:0];
      pair_full[16*3'b110 +: 16] = result_lane1;
      pair_full[16*3'b111 +: 16] = stack_top[31:16];
    end else begin
      pair_full[16*3'b000 +: 16] = stack_top[15:0];
      pair_full[16*3'b001 +: 16] = result_lane0;
      pair_full[16*3'b100 +: 16] = stack_top[31:16];
      pair_full[16*3'b101 +: 16] = result_lane1;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      pair_word <= pair_full;
    end
  end

  // write selection
  always_comb begin
    wr_req_a = 1'b0;
    wr_req_b = 1'b0;
    wr_req_macro = 2'd0;
    wr_req_addr = 8'd0;
    wr_req_data = row_full;
    if (is_p2) begin
      wr_req_b = result_valid && result_slot[1:0] == 2'd3;
      wr_req_macro = xrow_macro(row_kx, result_block_now);
      wr_req_addr = xrow_addr(row_kx, result_block_now);
    end else if (is_p3) begin
      if (div_out_valid && quot_count[6] && quot_count[1:0] == 2'd3) begin
        wr_req_a = 1'b1;
        wr_req_macro = xcol_macro(col_kx, col_ky);
        wr_req_addr = xcol_addr(col_kx, col_ky);
        wr_req_data = col_full_a;
      end else begin
        wr_req_a = col_pend_wait == 2'd1;
        wr_req_macro = col_pend_macro;
        wr_req_addr = col_pend_addr;
        wr_req_data = col_pend;
      end
    end else if (is_p4) begin
      wr_req_b = result_valid && result_slot[5] && result_slot[0];
      wr_req_macro = xpair_macro(pair_kx, pair_y);
      wr_req_addr = xpair_addr(pair_kx, pair_y);
      wr_req_data = pair_full;
    end
  end

  logic [1:0]   wr_macro;
  logic [7:0]   wr_addr;
  logic [127:0] wr_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_macro <= 2'd0;
      wr_addr <= 8'd0;
    end else if (wr_req_a || wr_req_b) begin
      wr_macro <= wr_req_macro;
      wr_addr <= wr_req_addr;
    end
    wr_data <= wr_req_data;
  end

  assign wka_wr_macro = wr_macro;
  assign wka_wr_addr = wr_addr;
  assign wka_wr_data = wr_data;
  assign wkb_wr_macro = wr_macro;
  assign wkb_wr_addr = wr_addr;
  assign wkb_wr_data = wr_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wka_wr_en <= 1'b0;
      wkb_wr_en <= 1'b0;
      wr_count <= 11'd0;
    end else begin
      wka_wr_en <= wr_req_a;
      wkb_wr_en <= wr_req_b;
      if (start) begin
        wr_count <= 11'd0;
      end else if (wr_req_a || wr_req_b) begin
        wr_count <= wr_count + 11'd1;
      end
    end
  end

  // P5 x order. Even x wait in a buffer of 64 whose address runs the other
  // way on every other row pair, so that each row pair writes an entry just
  // after the one before has read it. Odd x wait in a ring of 32.

  logic [31:0] even_mem [64];
  logic [31:0] odd_mem [32];
  logic [31:0] even_q;
  logic [31:0] odd_q;
  logic [5:0]  even_write_addr;
  logic [5:0]  even_read_addr;
  logic [11:0] emit_index;
  logic        emit_on;
  logic [6:0]  emit_wait;
  logic        emit_armed;
  logic        emit_last;
  logic        corr_on;
  logic [11:0] corr_index;

  assign even_write_addr = result_block_now[0] ? result_slot[5:0] : ~result_slot[5:0];
  assign even_read_addr = emit_index[7] ? ~emit_index[6:1] : emit_index[6:1];
  assign emit_last = emit_index == 12'd4095;

  always_ff @(posedge clk) begin
    if (is_p5 && result_valid && !result_slot[6]) begin
      even_mem[even_write_addr] <= {result_lane1, result_lane0};
    end
    if (is_p5 && result_valid && result_slot[6]) begin
      odd_mem[result_slot[4:0]] <= {result_lane1, result_lane0};
    end
    even_q <= even_mem[even_read_addr];
    odd_q <= odd_mem[emit_index[5:1]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_on <= 1'b0;
      emit_armed <= 1'b0;
      emit_wait <= 7'd0;
      emit_index <= 12'd0;
      corr_on <= 1'b0;
      corr_index <= 12'd0;
      corr_valid <= 1'b0;
    end else begin
      if (is_p5 && result_valid && result_start && !result_seen) begin
        emit_armed <= 1'b1;
        emit_wait <= 7'd62;
      end else if (emit_armed) begin
        emit_wait <= emit_wait - 7'd1;
        if (emit_wait == 7'd0) begin
          emit_armed <= 1'b0;
          emit_on <= 1'b1;
          emit_index <= 12'd0;
        end
      end
      if (emit_on) begin
        emit_index <= emit_index + 12'd1;
        if (emit_last) begin
          emit_on <= 1'b0;
        end
      end
      corr_on <= emit_on;
      corr_index <= emit_index;
      corr_valid <= corr_on;
    end
  end

  always_ff @(posedge clk) begin
    corr <= corr_index[0] ? odd_q : even_q;
    corr_x <= corr_index[6:0];
    corr_y[5:1] <= corr_index[11:7];
  end

  assign corr_y[0] = 1'b0;

  assign finish = (is_p5 && corr_on && corr_index == 12'd4095)
               || (!is_p5 && (wr_req_a || wr_req_b) && wr_count == 11'd1023);

endmodule
