// Register ring on ring_clk. While ring_sel is low the shift register loads
// the status word, and while it is high it shifts ring_in in at bit 0 and
// shows bit 39 on ring_out. A frame of exactly 40 edges with STEPS nonzero
// updates the configuration, and any other frame sets err_ring. On the core's
// synchronized request we freeze a copy of the fields, take the status
// snapshot that the core holds still, and raise the acknowledge.
module ffs_ring
  import ffs_pkg::*;
(
  input  logic        ring_clk,
  input  logic        rst_n,

  // serial port
  input  logic        ring_sel,
  input  logic        ring_in,
  output logic        ring_out,

  // handshake with the core
  input  logic        cfg_req,
  output logic        cfg_ack,
  output logic [3:0]  copy_steps,
  output logic        copy_eig_load,
  output logic [15:0] copy_disp_scale,
  output logic [15:0] copy_phase_scale,

  // core status, held still while cfg_req is high
  input  logic        status_busy,
  input  logic        status_eig_valid,
  input  logic        status_err_restart,
  input  logic        status_err_no_eig,
  input  logic [15:0] status_frame_count
);

  logic [39:0] shift;
  logic [39:0] status_word;
  logic        framing;
  logic [5:0]  edges;
  logic        frame_good;
  logic        err_ring;

  logic [3:0]  steps;
  logic        eig_load;
  logic [15:0] disp_scale;
  logic [15:0] phase_scale;

  logic        req_sync;
  logic        capture;

  logic        snap_busy;
  logic        snap_eig_valid;
  logic        snap_err_restart;
  logic        snap_err_no_eig;
  logic [15:0] snap_frame_count;

  // Status word
  assign status_word = {snap_busy, snap_eig_valid, snap_err_restart, snap_err_no_eig, err_ring,
                        3'b000, snap_frame_count, 16'h0000};

  // Shift register
  always_ff @(posedge ring_clk) begin
    if (ring_sel) begin
      shift <= {shift[38:0], ring_in};
    end else begin
      shift <= status_word;
    end
  end

  assign ring_out = shift[39];

  // Frame length; the count stops at 63 so that no long frame looks like 40
  assign frame_good = (edges == 6'd40) && (shift[39:36] != 4'd0);

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      framing <= 1'b0;
      edges <= 6'd0;
      err_ring <= 1'b0;
      steps <= STEPS_DEFAULT;
      eig_load <= 1'b0;
      disp_scale <= DISP_SCALE_DEFAULT;
      phase_scale <= PHASE_SCALE_DEFAULT;
    end else if (ring_sel) begin
      framing <= 1'b1;
      if (edges != 6'd63) begin
        edges <= edges + 6'd1;
      end
    end else begin
      framing <= 1'b0;
      edges <= 6'd0;
      if (framing && frame_good) begin
        steps <= shift[39:36];
        eig_load <= shift[35];
        disp_scale <= shift[31:16];
        phase_scale <= shift[15:0];
      end else if (framing) begin
        err_ring <= 1'b1;
      end
    end
  end

  // Handshake
  ffs_sync u_sync_req (
    .clk (ring_clk),
    .d   (cfg_req),
    .q   (req_sync)
  );

  assign capture = rst_n & req_sync & ~cfg_ack;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= req_sync;
    end
  end

  // Frozen copy, not reset: a ring reset must not change a copy that the
  // core may be reading.
  always_ff @(posedge ring_clk) begin
    if (capture) begin
      copy_steps <= steps;
      copy_eig_load <= eig_load;
      copy_disp_scale <= disp_scale;
      copy_phase_scale <= phase_scale;
    end
  end

  // Status snapshot, cleared by a ring reset until the core's next exchange
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      snap_busy <= 1'b0;
      snap_eig_valid <= 1'b0;
      snap_err_restart <= 1'b0;
      snap_err_no_eig <= 1'b0;
      snap_frame_count <= 16'd0;
    end else if (capture) begin
      snap_busy <= status_busy;
      snap_eig_valid <= status_eig_valid;
      snap_err_restart <= status_err_restart;
      snap_err_no_eig <= status_err_no_eig;
      snap_frame_count <= status_frame_count;
    end
  end

endmodule
