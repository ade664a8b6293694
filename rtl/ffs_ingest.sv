// Target port and frame store. A beat with tgt_first opens a frame and is
// held, with tgt_ready low, until the sequencer has fetched its configuration,
// which makes the frame the eigenvalue grid (stored raw in EIG) or a target
// (converted to log density by four log units and stored in TGT, two beats to
// a row word). After a target frame's last beat tgt_ready stays low until the
// sequencer releases TGT, and an eigenvalue frame waits until no solve will
// read EIG again.
module ffs_ingest
  import ffs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // target port
  input  logic         tgt_valid,
  input  logic         tgt_first,
  input  logic [63:0]  tgt_data,
  output logic         tgt_ready,

  // configuration for the frame
  output logic         cfg_fetch,
  input  logic         cfg_valid,
  input  logic         cfg_eig_load,

  // memories in use by a solve
  input  logic         tgt_release,
  input  logic         eig_in_use,

  // frame status
  output logic         active,
  output logic         frame_stored,
  output logic [15:0]  frame_mean,
  output logic         eig_valid,
  output logic         err_restart_set,
  output logic         err_no_eig_set,

  // target memory writes
  output logic         tgt_wr_en,
  output logic [1:0]   tgt_wr_macro,
  output logic [7:0]   tgt_wr_addr,
  output logic [127:0] tgt_wr_data,

  // eigenvalue memory writes
  output logic         eig_wr_en,
  output logic [1:0]   eig_wr_macro,
  output logic [7:0]   eig_wr_addr,
  output logic [127:0] eig_wr_data
);

  localparam int LOG_LATENCY = 15;

  typedef enum logic [2:0] {
    FRAME_IDLE,
    FRAME_WAIT_CFG,
    FRAME_WAIT_EIG,
    FRAME_LOAD,
    FRAME_DROP,
    FRAME_DRAIN,
    FRAME_HOLD
  } frame_state_t;

  frame_state_t state;

  logic         take;
  logic         open_frame;
  logic         restart;
  logic         launch_now;
  logic         eig_start;
  logic         eig_frame;
  logic [10:0]  in_count;
  logic [63:0]  beat;
  logic         launch;

  logic [LOG_LATENCY-1:0] log_valid;
  logic [3:0][14:0]       log_points;
  logic                   out_valid;
  logic [63:0]            out_points;
  logic [10:0]            out_count;
  logic [63:0]            half;
  logic                   out_last;
  logic                   last_delay;
  logic                   last_final;
  logic                   word_en;
  logic [6:0]             word_x;
  logic [5:0]             word_y;

  logic [16:0]  beat_sum;
  logic         beat_sum_valid;
  logic [13:0]  total_low;
  logic         total_carry;
  logic [2:0]   total_rise;
  logic [13:0]  total_high;
  logic [13:0]  total_top;
  logic [14:0]  mean;

  // Frame control
  assign take = tgt_valid & tgt_ready;
  assign open_frame = take & tgt_first;
  assign restart = open_frame & ((state == FRAME_LOAD) || (state == FRAME_DROP));
  assign launch_now = ((state == FRAME_WAIT_CFG) && cfg_valid && cfg_eig_load && !eig_in_use) ||
                      ((state == FRAME_WAIT_CFG) && cfg_valid && !cfg_eig_load && eig_valid) ||
                      ((state == FRAME_WAIT_EIG) && !eig_in_use);
  assign eig_start = launch_now & ((state == FRAME_WAIT_EIG) | cfg_eig_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FRAME_IDLE;
      tgt_ready <= 1'b1;
      eig_frame <= 1'b0;
      eig_valid <= 1'b0;
      in_count <= 11'd0;
      cfg_fetch <= 1'b0;
      err_restart_set <= 1'b0;
      err_no_eig_set <= 1'b0;
      frame_stored <= 1'b0;
    end else begin
      cfg_fetch <= 1'b0;
      err_restart_set <= 1'b0;
      err_no_eig_set <= 1'b0;
      frame_stored <= 1'b0;
      if (eig_start) begin
        eig_valid <= 1'b0;
      end
      case (state)
        FRAME_IDLE: begin
          tgt_ready <= ~open_frame;
          if (open_frame) begin
            state <= FRAME_WAIT_CFG;
            in_count <= 11'd1;
            cfg_fetch <= 1'b1;
          end
        end
        FRAME_WAIT_CFG: begin
          if (cfg_valid) begin
            eig_frame <= cfg_eig_load;
            if (launch_now) begin
              state <= FRAME_LOAD;
              tgt_ready <= 1'b1;
            end else if (cfg_eig_load) begin
              state <= FRAME_WAIT_EIG;
            end else begin
              state <= FRAME_DROP;
              tgt_ready <= 1'b1;
              err_no_eig_set <= 1'b1;
            end
          end
        end
        FRAME_WAIT_EIG: begin
          if (launch_now) begin
            state <= FRAME_LOAD;
            tgt_ready <= 1'b1;
          end
        end
        FRAME_LOAD, FRAME_DROP: begin
          if (restart) begin
            state <= FRAME_WAIT_CFG;
            tgt_ready <= 1'b0;
            in_count <= 11'd1;
            cfg_fetch <= 1'b1;
            err_restart_set <= 1'b1;
          end else if (take) begin
            in_count <= in_count + 11'd1;
            if (in_count == 11'd2047) begin
              state <= (state == FRAME_LOAD) ? FRAME_DRAIN : FRAME_IDLE;
              tgt_ready <= (state == FRAME_DROP);
            end
          end
        end
        FRAME_DRAIN: begin
          if (last_final && eig_frame) begin
            state <= FRAME_IDLE;
            tgt_ready <= 1'b1;
            eig_valid <= 1'b1;
          end else if (last_final) begin
            state <= FRAME_HOLD;
            frame_stored <= 1'b1;
          end
        end
        FRAME_HOLD: begin
          if (tgt_release) begin
            state <= FRAME_IDLE;
            tgt_ready <= 1'b1;
          end
        end
        default: begin
          state <= FRAME_IDLE;
        end
      endcase
    end
  end

  // Input beat: the first beat waits here for its configuration
  always_ff @(posedge clk) begin
    if (take) begin
      beat <= tgt_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch <= 1'b0;
    end else begin
      launch <= launch_now || ((state == FRAME_LOAD) && take && !tgt_first);
    end
  end

  // Log units, target frames only. A restart drops the beats in flight.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_valid <= '0;
    end else if (restart) begin
      log_valid <= '0;
    end else begin
      log_valid <= {log_valid[LOG_LATENCY-2:0], launch & ~eig_frame};
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    ffs_log u_log (
      .clk         (clk),
      .luminance   (beat[16*lane +: 16]),
      .log_density (log_points[lane])
    );
  end

  // Output stream: log density, or raw points for the eigenvalue grid
  assign out_valid = eig_frame ? launch : log_valid[LOG_LATENCY-1];
  assign out_points = eig_frame ? beat :
                      {1'b0, log_points[3], 1'b0, log_points[2], 1'b0, log_points[1], 1'b0, log_points[0]};
  assign out_last = out_valid & (out_count == 11'd2047);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count <= 11'd0;
      last_delay <= 1'b0;
      last_final <= 1'b0;
    end else begin
      if (launch_now || restart) begin
        out_count <= 11'd0;
      end else if (out_valid) begin
        out_count <= out_count + 11'd1;
      end
      last_delay <= out_last;
      last_final <= last_delay;
    end
  end

  always_ff @(posedge clk) begin
    if (out_valid && !out_count[0]) begin
      half <= out_points;
    end
  end

  // Row words: beat k holds x = 4 (k mod 32) of row k / 32
  assign word_en = out_valid & out_count[0];
  assign word_x = {out_count[4:0], 2'b00};
  assign word_y = out_count[10:5];

  assign tgt_wr_en = word_en & ~eig_frame;
  assign tgt_wr_macro = row_macro(word_x, word_y);
  assign tgt_wr_addr = row_addr(word_x, word_y);
  assign tgt_wr_data = {out_points, half};
  assign eig_wr_en = word_en & eig_frame;
  assign eig_wr_macro = tgt_wr_macro;
  assign eig_wr_addr = tgt_wr_addr;
  assign eig_wr_data = tgt_wr_data;

  // Frame mean: the last beat's sum lands two cycles after it leaves the log units
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_sum_valid <= 1'b0;
    end else begin
      beat_sum_valid <= log_valid[LOG_LATENCY-1];
    end
  end

  always_ff @(posedge clk) begin
    if (log_valid[LOG_LATENCY-1]) begin
      beat_sum <= 17'(log_points[0]) + 17'(log_points[1]) + 17'(log_points[2]) + 17'(log_points[3]);
    end
  end

  // The 28-bit frame total is kept in two halves. The upper half takes the
  // carry and the upper beat bits of the lower half's last addition one
  // cycle late, so the mean adds those that are still pending.
  always_ff @(posedge clk) begin
    if (launch_now) begin
      total_low <= 14'd0;
      total_carry <= 1'b0;
      total_rise <= 3'd0;
      total_high <= 14'd0;
    end else begin
      if (beat_sum_valid) begin
        {total_carry, total_low} <= 15'(total_low) + 15'(beat_sum[13:0]);
        total_rise <= beat_sum[16:14];
      end else begin
        total_carry <= 1'b0;
        total_rise <= 3'd0;
      end
      total_high <= total_top;
    end
  end

  assign total_top = total_high + 14'(total_rise) + 14'(total_carry);

  always_ff @(posedge clk) begin
    if (last_final && !eig_frame) begin
      mean <= {total_top, total_low[13]};
    end
  end

  assign frame_mean = {1'b0, mean};

  // Clock gate: on while a frame or its writes are in flight
  assign active = (state != FRAME_IDLE) | launch | (|log_valid) | beat_sum_valid | last_delay | last_final;

endmodule
