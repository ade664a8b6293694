// Frame, solve and pass sequencer. A solve starts when a stored target frame,
// a valid eigenvalue grid and an idle output meet; it takes the latest
// configuration copy, divides 2^23 by the displacement scale, and then runs
// STEPS steps of P1 and P2 together, P3, P4 and P5, each pass starting when
// the one before is done and its destination bank has no write pending, and
// ends with the output pass P6. The same module runs the core side of the
// configuration and status handshake and opens each unit's clock gate while
// that unit has work.
module ffs_seq
  import ffs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // target port activity, for the ingest clock gate
  input  logic        tgt_valid,

  // ingest
  input  logic        ingest_active,
  input  logic        cfg_fetch,
  output logic        cfg_valid,
  output logic        cfg_eig_load,
  input  logic        frame_stored,
  input  logic [15:0] frame_mean,
  input  logic        eig_valid,
  input  logic        err_restart_set,
  input  logic        err_no_eig_set,
  output logic        tgt_release,
  output logic        eig_in_use,

  // banks with no write pending
  input  logic        tgt_wr_idle,
  input  logic        eig_wr_idle,
  input  logic        wka_wr_idle,
  input  logic        wkb_wr_idle,
  input  logic        hgt_wr_idle,

  // warper
  output logic        warp_start,
  output logic        warp_mode,
  output logic        first_step,
  output logic [15:0] disp_scale,
  output logic [15:0] disp_recip,
  input  logic        warp_done,

  // resampler
  output logic        resample_start,
  output logic [15:0] mean,
  input  logic        resample_done,
  input  logic [6:0]  rows_done,
  input  logic        tgt_done,

  // transform engine
  output logic        xform_start,
  output logic [1:0]  xform_pass,
  input  logic        xform_done,
  output logic [6:0]  p1_rows,

  // phase output
  output logic        phase_start,
  output logic [15:0] phase_scale,
  input  logic        phase_done,

  // owners of shared bank ports
  output logic        wka_wr_from_xform,
  output logic        hgt_rd_for_phase,

  // clock gate enables
  output logic        cg_ingest,
  output logic        cg_warp,
  output logic        cg_resample,
  output logic        cg_xform,
  output logic        cg_divide,
  output logic        cg_phase,

  // configuration and status handshake with the ring
  output logic        cfg_req,
  input  logic        cfg_ack,
  input  logic        ring_up,
  input  logic [3:0]  copy_steps,
  input  logic        copy_eig_load,
  input  logic [15:0] copy_disp_scale,
  input  logic [15:0] copy_phase_scale,
  output logic        status_busy,
  output logic        status_eig_valid,
  output logic        status_err_restart,
  output logic        status_err_no_eig,
  output logic [15:0] status_frame_count
);

  typedef enum logic [2:0] {
    SOLVE_IDLE,
    SOLVE_DIVIDE,
    SOLVE_P12,
    SOLVE_P3,
    SOLVE_P4,
    SOLVE_P5,
    SOLVE_P6
  } solve_state_t;

  solve_state_t state;

  // latest configuration copy
  logic [3:0]  cfg_steps;
  logic [15:0] cfg_disp_scale;
  logic [15:0] cfg_phase_scale;

  // status
  logic        frame_pending;
  logic        err_restart;
  logic        err_no_eig;
  logic [15:0] frame_count;
  logic        busy;

  // handshake
  logic [4:0]  guard;
  logic        guard_done;
  logic        ack_sync;
  logic        pending_init;
  logic        ring_up_q;
  logic        ring_restart;
  logic        pending_frame;
  logic        frame_exchange;
  logic        status_changed;
  logic        begin_exchange;
  logic        end_exchange;

  // solve
  logic [3:0]  solve_steps;
  logic [3:0]  step;
  logic        last_step;
  logic        solve_go;
  logic        any_start;
  logic        warp_seen;
  logic        resample_seen;
  logic        xform_seen;
  logic        released;
  logic        p12_finish;
  logic        p3_finish;
  logic        p4_finish;
  logic        p5_finish;
  logic        p6_finish;
  logic        enter_p12;

  // divider
  logic [4:0]  div_count;
  logic [15:0] remainder;
  logic [16:0] partial;
  logic        quotient_bit;

  // Status
  assign busy = frame_pending | (state != SOLVE_IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_restart <= 1'b0;
      err_no_eig <= 1'b0;
    end else begin
      if (err_restart_set) begin
        err_restart <= 1'b1;
      end
      if (err_no_eig_set) begin
        err_no_eig <= 1'b1;
      end
    end
  end

  // Handshake, core side. After a reset we wait 31 cycles, three ring_clk
  // periods, so that a request cut by the reset has either reached the ring's
  // synchronizer or been forgotten before the status bus changes.
  ffs_sync u_sync_ack (
    .clk (clk),
    .d   (cfg_ack),
    .q   (ack_sync)
  );

  assign guard_done = &guard;
  assign status_changed = {busy, eig_valid, err_restart, err_no_eig, frame_count} !=
                          {status_busy, status_eig_valid, status_err_restart, status_err_no_eig,
                           status_frame_count};
  assign begin_exchange = guard_done & ~cfg_req & ~ack_sync &
                          (pending_init | pending_frame | status_changed);
  assign end_exchange = cfg_req & ack_sync;

  // A ring reset alone clears the ring's status copy, so the exchange is
  // started again when the ring leaves reset.
  assign ring_restart = ring_up & ~ring_up_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      guard <= 5'd0;
      ring_up_q <= 1'b0;
      cfg_req <= 1'b0;
      pending_init <= 1'b1;
      pending_frame <= 1'b0;
      frame_exchange <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_eig_load <= 1'b0;
      cfg_steps <= STEPS_DEFAULT;
      cfg_disp_scale <= DISP_SCALE_DEFAULT;
      cfg_phase_scale <= PHASE_SCALE_DEFAULT;
    end else begin
      cfg_valid <= 1'b0;
      ring_up_q <= ring_up;
      if (!guard_done) begin
        guard <= guard + 5'd1;
      end
      if (begin_exchange) begin
        cfg_req <= 1'b1;
        pending_init <= ring_restart;
        pending_frame <= cfg_fetch;
        frame_exchange <= pending_frame;
      end else begin
        if (cfg_fetch) begin
          pending_frame <= 1'b1;
        end
        if (ring_restart) begin
          pending_init <= 1'b1;
        end
      end
      if (end_exchange) begin
        cfg_req <= 1'b0;
        cfg_steps <= copy_steps;
        cfg_disp_scale <= copy_disp_scale;
        cfg_phase_scale <= copy_phase_scale;
        if (frame_exchange) begin
          cfg_valid <= 1'b1;
          cfg_eig_load <= copy_eig_load;
        end
      end
    end
  end

  // Status sent to the ring, held from the request until the next exchange
  always_ff @(posedge clk) begin
    if (begin_exchange) begin
      status_busy <= busy;
      status_eig_valid <= eig_valid;
      status_err_restart <= err_restart;
      status_err_no_eig <= err_no_eig;
      status_frame_count <= frame_count;
    end
  end

  // Pass completion
  assign last_step = (step == solve_steps - 4'd1);
  assign any_start = warp_start | resample_start | xform_start | phase_start;
  assign solve_go = (state == SOLVE_IDLE) & frame_pending & eig_valid & tgt_wr_idle & eig_wr_idle;
  assign p12_finish = (state == SOLVE_P12) & warp_seen & resample_seen & xform_seen &
                      wka_wr_idle & wkb_wr_idle;
  assign p3_finish = (state == SOLVE_P3) & xform_seen & wka_wr_idle;
  assign p4_finish = (state == SOLVE_P4) & xform_seen & wkb_wr_idle;
  assign p5_finish = (state == SOLVE_P5) & xform_seen & warp_seen & hgt_wr_idle;
  assign p6_finish = (state == SOLVE_P6) & phase_done & ~any_start;
  assign enter_p12 = ((state == SOLVE_DIVIDE) & (div_count == 5'd23)) | (p5_finish & ~last_step);

  // A unit behind a closed gate holds its last outputs, so its done and
  // status are ignored in the cycle of its start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warp_seen <= 1'b0;
      resample_seen <= 1'b0;
      xform_seen <= 1'b0;
    end else if (enter_p12 | p12_finish | p3_finish | p4_finish) begin
      warp_seen <= 1'b0;
      resample_seen <= 1'b0;
      xform_seen <= 1'b0;
    end else if (!any_start) begin
      if (warp_done) begin
        warp_seen <= 1'b1;
      end
      if (resample_done) begin
        resample_seen <= 1'b1;
      end
      if (xform_done) begin
        xform_seen <= 1'b1;
      end
    end
  end

  // Solve state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SOLVE_IDLE;
      frame_pending <= 1'b0;
      frame_count <= 16'd0;
      step <= 4'd0;
      solve_steps <= STEPS_DEFAULT;
      warp_start <= 1'b0;
      resample_start <= 1'b0;
      xform_start <= 1'b0;
      phase_start <= 1'b0;
      warp_mode <= 1'b0;
      xform_pass <= XFORM_P2;
      wka_wr_from_xform <= 1'b0;
      hgt_rd_for_phase <= 1'b0;
    end else begin
      warp_start <= 1'b0;
      resample_start <= 1'b0;
      xform_start <= 1'b0;
      phase_start <= 1'b0;
      if (frame_stored) begin
        frame_pending <= 1'b1;
      end
      case (state)
        SOLVE_IDLE: begin
          if (solve_go) begin
            frame_pending <= 1'b0;
            solve_steps <= cfg_steps;
            step <= 4'd0;
            state <= SOLVE_DIVIDE;
          end
        end
        SOLVE_DIVIDE: begin
          if (enter_p12) begin
            state <= SOLVE_P12;
          end
        end
        SOLVE_P12: begin
          if (p12_finish) begin
            state <= SOLVE_P3;
            xform_start <= 1'b1;
            xform_pass <= XFORM_P3;
            wka_wr_from_xform <= 1'b1;
          end
        end
        SOLVE_P3: begin
          if (p3_finish) begin
            state <= SOLVE_P4;
            xform_start <= 1'b1;
            xform_pass <= XFORM_P4;
            wka_wr_from_xform <= 1'b0;
          end
        end
        SOLVE_P4: begin
          if (p4_finish) begin
            state <= SOLVE_P5;
            xform_start <= 1'b1;
            xform_pass <= XFORM_P5;
            warp_start <= 1'b1;
            warp_mode <= 1'b1;
          end
        end
        SOLVE_P5: begin
          if (p5_finish && last_step) begin
            state <= SOLVE_P6;
            phase_start <= 1'b1;
            hgt_rd_for_phase <= 1'b1;
          end else if (p5_finish) begin
            state <= SOLVE_P12;
            step <= step + 4'd1;
          end
        end
        SOLVE_P6: begin
          if (p6_finish) begin
            state <= SOLVE_IDLE;
            frame_count <= frame_count + 16'd1;
            hgt_rd_for_phase <= 1'b0;
          end
        end
        default: begin
          state <= SOLVE_IDLE;
        end
      endcase
      if (enter_p12) begin
        warp_start <= 1'b1;
        warp_mode <= 1'b0;
        resample_start <= 1'b1;
        xform_start <= 1'b1;
        xform_pass <= XFORM_P2;
      end
    end
  end

  assign first_step = (step == 4'd0);

  // Solve parameters, taken from the latest copy at solve start
  always_ff @(posedge clk) begin
    if (solve_go) begin
      disp_scale <= (cfg_disp_scale < 16'h0100) ? 16'h0100 : cfg_disp_scale;
      phase_scale <= cfg_phase_scale;
      mean <= frame_mean;
    end
  end

  // Serial divider: disp_recip = 2^23 / disp_scale, one quotient bit a cycle
  assign partial = {remainder, div_count == 5'd0};
  assign quotient_bit = (partial >= {1'b0, disp_scale});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      div_count <= 5'd0;
    end else if (state == SOLVE_DIVIDE) begin
      div_count <= div_count + 5'd1;
    end else begin
      div_count <= 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (state != SOLVE_DIVIDE) begin
      remainder <= 16'd0;
    end else if (quotient_bit) begin
      remainder <= 16'(partial - {1'b0, disp_scale});
    end else begin
      remainder <= partial[15:0];
    end
    if (state == SOLVE_DIVIDE) begin
      disp_recip <= {disp_recip[14:0], quotient_bit};
    end
  end

  // Rows of P1 whose writes have all landed in WKA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_rows <= 7'd0;
    end else if (enter_p12) begin
      p1_rows <= 7'd0;
    end else if ((state == SOLVE_P12) && !any_start && wka_wr_idle) begin
      p1_rows <= rows_done;
    end
  end

  // Target and eigenvalue memories in use
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= 1'b0;
      tgt_release <= 1'b0;
    end else begin
      tgt_release <= 1'b0;
      if (enter_p12) begin
        released <= 1'b0;
      end else if ((state == SOLVE_P12) && last_step && !any_start && !released &&
                   (tgt_done || resample_done)) begin
        released <= 1'b1;
        tgt_release <= 1'b1;
      end
    end
  end

  assign eig_in_use = frame_pending |
                      ((state != SOLVE_IDLE) &&
                       !(last_step && ((state == SOLVE_P4) || (state == SOLVE_P5) ||
                                       (state == SOLVE_P6))));

  // Clock gate enables
  assign cg_ingest = ingest_active | tgt_valid;
  assign cg_warp = ((state == SOLVE_P12) || (state == SOLVE_P5)) && !warp_seen;
  assign cg_resample = (state == SOLVE_P12) && !resample_seen;
  assign cg_xform = ((state == SOLVE_P12) || (state == SOLVE_P3) || (state == SOLVE_P4) ||
                     (state == SOLVE_P5)) && !xform_seen;
  assign cg_divide = (state == SOLVE_P3) && !xform_seen;
  assign cg_phase = (state == SOLVE_P6);

  // Gates cannot close on a start: the enable comes from the same edge.
  start_gated: assert property (@(posedge clk) disable iff (!rst_n)
    !((warp_start && !cg_warp) || (resample_start && !cg_resample) ||
      (xform_start && !cg_xform) || (phase_start && !cg_phase)));

endmodule
