// Langen-FFS top: units, memory banks, clock gates and reset synchronizers.
// The sequencer owns the shared bank ports and every unit's clock gate, and
// each gate is forced open while its domain is in reset.
module langen_ffs
  import ffs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // target port
  input  logic        tgt_valid,
  input  logic        tgt_first,
  input  logic [63:0] tgt_data,
  output logic        tgt_ready,

  // phase port
  output logic        phs_valid,
  output logic        phs_first,
  output logic [63:0] phs_data,
  input  logic        phs_ready,

  // register ring
  input  logic        ring_clk,
  input  logic        rst_ring_n,
  input  logic        ring_sel,
  input  logic        ring_in,
  output logic        ring_out,

  // scan, stitched by the flow
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // Resets
  logic core_rst_n;
  logic core_rst_fast_n;
  logic ring_rst_n;
  logic ring_rst_fast_n;
  logic ring_up;

  // Gated clocks
  logic ingest_clk;
  logic warp_clk;
  logic resample_clk;
  logic xform_clk;
  logic divide_clk;
  logic phase_clk;
  logic cg_ingest;
  logic cg_warp;
  logic cg_resample;
  logic cg_xform;
  logic cg_divide;
  logic cg_phase;

  // Ingest and sequencer
  logic         ingest_ready;
  logic         ingest_active;
  logic         cfg_fetch;
  logic         cfg_valid;
  logic         cfg_eig_load;
  logic         tgt_release;
  logic         eig_in_use;
  logic         frame_stored;
  logic [15:0]  frame_mean;
  logic         eig_valid;
  logic         err_restart_set;
  logic         err_no_eig_set;

  // Ring handshake
  logic         cfg_req;
  logic         cfg_ack;
  logic [3:0]   copy_steps;
  logic         copy_eig_load;
  logic [15:0]  copy_disp_scale;
  logic [15:0]  copy_phase_scale;
  logic         status_busy;
  logic         status_eig_valid;
  logic         status_err_restart;
  logic         status_err_no_eig;
  logic [15:0]  status_frame_count;
  logic         ring_shift_out;

  // Pass control
  logic         warp_start;
  logic         warp_mode;
  logic         first_step;
  logic [15:0]  disp_scale;
  logic [15:0]  disp_recip;
  logic         warp_done;
  logic         resample_start;
  logic [15:0]  mean;
  logic         resample_done;
  logic [6:0]   rows_done;
  logic         tgt_done;
  logic         xform_start;
  logic [1:0]   xform_pass;
  logic         xform_done;
  logic [6:0]   p1_rows;
  logic         phase_start;
  logic [15:0]  phase_scale;
  logic         phase_done;
  logic         wka_wr_from_xform;
  logic         hgt_rd_for_phase;

  // Target memory
  logic [3:0]         tgt_rd_en;
  logic [3:0][7:0]    tgt_rd_addr;
  logic [3:0]         tgt_rd_valid;
  logic [3:0][127:0]  tgt_rd_data;
  logic               tgt_wr_en;
  logic [1:0]         tgt_wr_macro;
  logic [7:0]         tgt_wr_addr;
  logic [127:0]       tgt_wr_data;
  logic               tgt_wr_idle;

  // Eigenvalue memory
  logic         eig_rd_en;
  logic [1:0]   eig_rd_macro;
  logic [7:0]   eig_rd_addr;
  logic         eig_rd_valid;
  logic [127:0] eig_rd_data;
  logic         eig_wr_en;
  logic [1:0]   eig_wr_macro;
  logic [7:0]   eig_wr_addr;
  logic [127:0] eig_wr_data;
  logic         eig_wr_idle;

  // Work buffer A
  logic         wka_rd_en;
  logic [1:0]   wka_rd_macro;
  logic [7:0]   wka_rd_addr;
  logic         wka_rd_valid;
  logic [127:0] wka_rd_data;
  logic         wka_wr_en;
  logic [1:0]   wka_wr_macro;
  logic [7:0]   wka_wr_addr;
  logic [127:0] wka_wr_data;
  logic         wka_wr_idle;
  logic         xf_wka_wr_en;
  logic [1:0]   xf_wka_wr_macro;
  logic [7:0]   xf_wka_wr_addr;
  logic [127:0] xf_wka_wr_data;
  logic         rs_wka_wr_en;
  logic [1:0]   rs_wka_wr_macro;
  logic [7:0]   rs_wka_wr_addr;
  logic [127:0] rs_wka_wr_data;

  // Work buffer B
  logic         wkb_rd_en;
  logic [1:0]   wkb_rd_macro;
  logic [7:0]   wkb_rd_addr;
  logic         wkb_rd_valid;
  logic [127:0] wkb_rd_data;
  logic         wkb_wr_en;
  logic [1:0]   wkb_wr_macro;
  logic [7:0]   wkb_wr_addr;
  logic [127:0] wkb_wr_data;
  logic         wkb_wr_idle;

  // Height memory
  logic         hgt_rd_en;
  logic [1:0]   hgt_rd_macro;
  logic [7:0]   hgt_rd_addr;
  logic         hgt_rd_valid;
  logic [127:0] hgt_rd_data;
  logic         hgt_wr_en;
  logic [1:0]   hgt_wr_macro;
  logic [7:0]   hgt_wr_addr;
  logic [127:0] hgt_wr_data;
  logic         hgt_wr_idle;
  logic         wp_hgt_rd_en;
  logic [1:0]   wp_hgt_rd_macro;
  logic [7:0]   wp_hgt_rd_addr;
  logic         ph_hgt_rd_en;
  logic [1:0]   ph_hgt_rd_macro;
  logic [7:0]   ph_hgt_rd_addr;

  // Warper to resampler, transform to warper, transform to divider
  logic                   pt_valid;
  logic                   pt_ready;
  logic [6:0]             pt_x;
  logic [5:0]             pt_y;
  logic [LANES-1:0][12:0] pt_px;
  logic [LANES-1:0][11:0] pt_py;
  logic [LANES-1:0][17:0] pt_dl;
  logic                   corr_valid;
  logic [LANES-1:0][15:0] corr;
  logic [6:0]             corr_x;
  logic [5:0]             corr_y;
  logic                   div_valid;
  logic [LANES-1:0][15:0] div_coeff;
  logic [LANES-1:0][15:0] div_entry;
  logic                   div_out_valid;
  logic [LANES-1:0][15:0] div_quotient;

  // Phase unit outputs before the reset gate
  logic         phase_valid;
  logic         phase_first;

  // Reset synchronizers. The port gates and clock-gate forcing take each
  // synchronizer's copy output, which has no other load.
  ffs_reset_sync u_rst_core (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .rst_out_n  (core_rst_n),
    .rst_copy_n (core_rst_fast_n)
  );

  ffs_reset_sync u_rst_ring (
    .clk        (ring_clk),
    .rst_in_n   (rst_ring_n),
    .rst_out_n  (ring_rst_n),
    .rst_copy_n (ring_rst_fast_n)
  );

  // Clock gates, open during reset and scan shift
  ffs_clock_gate u_cg_ingest (
    .clk         (clk),
    .enable      (cg_ingest | ~core_rst_fast_n),
    .test_enable (scan_en),
    .gclk        (ingest_clk)
  );

  ffs_clock_gate u_cg_warp (
    .clk         (clk),
    .enable      (cg_warp | ~core_rst_fast_n),
    .test_enable (scan_en),
    .gclk        (warp_clk)
  );

  ffs_clock_gate u_cg_resample (
    .clk         (clk),
    .enable      (cg_resample | ~core_rst_fast_n),
    .test_enable (scan_en),
    .gclk        (resample_clk)
  );

  ffs_clock_gate u_cg_xform (
    .clk         (clk),
    .enable      (cg_xform | ~core_rst_fast_n),
    .test_enable (scan_en),
    .gclk        (xform_clk)
  );

  ffs_clock_gate u_cg_divide (
    .clk         (clk),
    .enable      (cg_divide | ~core_rst_fast_n),
    .test_enable (scan_en),
    .gclk        (divide_clk)
  );

  ffs_clock_gate u_cg_phase (
    .clk         (clk),
    .enable      (cg_phase | ~core_rst_fast_n),
    .test_enable (scan_en),
    .gclk        (phase_clk)
  );

  // Port outputs fall as soon as their domain's reset asserts. tgt_ready
  // takes the main reset, since the ingest accepts beats from the edge on
  // which that reset releases and the copy releases one edge later.
  assign tgt_ready = ingest_ready & core_rst_n;
  assign phs_valid = phase_valid & core_rst_fast_n;
  assign phs_first = phase_first & core_rst_fast_n;
  assign ring_out = ring_shift_out & ring_rst_fast_n;

  // Scan chains are stitched after synthesis
  logic unused_scan;

  assign unused_scan = &{1'b0, scan_in};
  assign scan_out = '0;

  // Ingest
  ffs_ingest u_ingest (
    .clk             (ingest_clk),
    .rst_n           (core_rst_n),
    .tgt_valid       (tgt_valid),
    .tgt_first       (tgt_first),
    .tgt_data        (tgt_data),
    .tgt_ready       (ingest_ready),
    .cfg_fetch       (cfg_fetch),
    .cfg_valid       (cfg_valid),
    .cfg_eig_load    (cfg_eig_load),
    .tgt_release     (tgt_release),
    .eig_in_use      (eig_in_use),
    .active          (ingest_active),
    .frame_stored    (frame_stored),
    .frame_mean      (frame_mean),
    .eig_valid       (eig_valid),
    .err_restart_set (err_restart_set),
    .err_no_eig_set  (err_no_eig_set),
    .tgt_wr_en       (tgt_wr_en),
    .tgt_wr_macro    (tgt_wr_macro),
    .tgt_wr_addr     (tgt_wr_addr),
    .tgt_wr_data     (tgt_wr_data),
    .eig_wr_en       (eig_wr_en),
    .eig_wr_macro    (eig_wr_macro),
    .eig_wr_addr     (eig_wr_addr),
    .eig_wr_data     (eig_wr_data)
  );

  // Ring out of reset, seen by the core
  ffs_sync u_sync_ring_up (
    .clk (clk),
    .d   (ring_rst_fast_n),
    .q   (ring_up)
  );

  // Sequencer
  ffs_seq u_seq (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .tgt_valid          (tgt_valid),
    .ingest_active      (ingest_active),
    .cfg_fetch          (cfg_fetch),
    .cfg_valid          (cfg_valid),
    .cfg_eig_load       (cfg_eig_load),
    .frame_stored       (frame_stored),
    .frame_mean         (frame_mean),
    .eig_valid          (eig_valid),
    .err_restart_set    (err_restart_set),
    .err_no_eig_set     (err_no_eig_set),
    .tgt_release        (tgt_release),
    .eig_in_use         (eig_in_use),
    .tgt_wr_idle        (tgt_wr_idle),
    .eig_wr_idle        (eig_wr_idle),
    .wka_wr_idle        (wka_wr_idle),
    .wkb_wr_idle        (wkb_wr_idle),
    .hgt_wr_idle        (hgt_wr_idle),
    .warp_start         (warp_start),
    .warp_mode          (warp_mode),
    .first_step         (first_step),
    .disp_scale         (disp_scale),
    .disp_recip         (disp_recip),
    .warp_done          (warp_done),
    .resample_start     (resample_start),
    .mean               (mean),
    .resample_done      (resample_done),
    .rows_done          (rows_done),
    .tgt_done           (tgt_done),
    .xform_start        (xform_start),
    .xform_pass         (xform_pass),
    .xform_done         (xform_done),
    .p1_rows            (p1_rows),
    .phase_start        (phase_start),
    .phase_scale        (phase_scale),
    .phase_done         (phase_done),
    .wka_wr_from_xform  (wka_wr_from_xform),
    .hgt_rd_for_phase   (hgt_rd_for_phase),
    .cg_ingest          (cg_ingest),
    .cg_warp            (cg_warp),
    .cg_resample        (cg_resample),
    .cg_xform           (cg_xform),
    .cg_divide          (cg_divide),
    .cg_phase           (cg_phase),
    .cfg_req            (cfg_req),
    .cfg_ack            (cfg_ack),
    .ring_up            (ring_up),
    .copy_steps         (copy_steps),
    .copy_eig_load      (copy_eig_load),
    .copy_disp_scale    (copy_disp_scale),
    .copy_phase_scale   (copy_phase_scale),
    .status_busy        (status_busy),
    .status_eig_valid   (status_eig_valid),
    .status_err_restart (status_err_restart),
    .status_err_no_eig  (status_err_no_eig),
    .status_frame_count (status_frame_count)
  );

  // Register ring
  ffs_ring u_ring (
    .ring_clk           (ring_clk),
    .rst_n              (ring_rst_n),
    .ring_sel           (ring_sel),
    .ring_in            (ring_in),
    .ring_out           (ring_shift_out),
    .cfg_req            (cfg_req),
    .cfg_ack            (cfg_ack),
    .copy_steps         (copy_steps),
    .copy_eig_load      (copy_eig_load),
    .copy_disp_scale    (copy_disp_scale),
    .copy_phase_scale   (copy_phase_scale),
    .status_busy        (status_busy),
    .status_eig_valid   (status_eig_valid),
    .status_err_restart (status_err_restart),
    .status_err_no_eig  (status_err_no_eig),
    .status_frame_count (status_frame_count)
  );

  // Gradient warper
  ffs_warp u_warp (
    .clk          (warp_clk),
    .rst_n        (core_rst_n),
    .start        (warp_start),
    .mode         (warp_mode),
    .first_step   (first_step),
    .disp_scale   (disp_scale),
    .disp_recip   (disp_recip),
    .done         (warp_done),
    .hgt_rd_en    (wp_hgt_rd_en),
    .hgt_rd_macro (wp_hgt_rd_macro),
    .hgt_rd_addr  (wp_hgt_rd_addr),
    .hgt_rd_valid (hgt_rd_valid & ~hgt_rd_for_phase),
    .hgt_rd_data  (hgt_rd_data),
    .hgt_wr_en    (hgt_wr_en),
    .hgt_wr_macro (hgt_wr_macro),
    .hgt_wr_addr  (hgt_wr_addr),
    .hgt_wr_data  (hgt_wr_data),
    .pt_valid     (pt_valid),
    .pt_ready     (pt_ready),
    .pt_x         (pt_x),
    .pt_y         (pt_y),
    .pt_px        (pt_px),
    .pt_py        (pt_py),
    .pt_dl        (pt_dl),
    .corr_valid   (corr_valid),
    .corr         (corr),
    .corr_x       (corr_x),
    .corr_y       (corr_y)
  );

  // Density resampler
  ffs_resample u_resample (
    .clk          (resample_clk),
    .rst_n        (core_rst_n),
    .start        (resample_start),
    .first_step   (first_step),
    .mean         (mean),
    .done         (resample_done),
    .rows_done    (rows_done),
    .tgt_done     (tgt_done),
    .pt_valid     (pt_valid),
    .pt_ready     (pt_ready),
    .pt_x         (pt_x),
    .pt_y         (pt_y),
    .pt_px        (pt_px),
    .pt_py        (pt_py),
    .pt_dl        (pt_dl),
    .tgt_rd_en    (tgt_rd_en),
    .tgt_rd_addr  (tgt_rd_addr),
    .tgt_rd_valid (tgt_rd_valid),
    .tgt_rd_data  (tgt_rd_data),
    .wka_wr_en    (rs_wka_wr_en),
    .wka_wr_macro (rs_wka_wr_macro),
    .wka_wr_addr  (rs_wka_wr_addr),
    .wka_wr_data  (rs_wka_wr_data)
  );

  // Transform engine
  ffs_xform u_xform (
    .clk           (xform_clk),
    .rst_n         (core_rst_n),
    .start         (xform_start),
    .pass          (xform_pass),
    .done          (xform_done),
    .p1_rows       (p1_rows),
    .wka_rd_en     (wka_rd_en),
    .wka_rd_macro  (wka_rd_macro),
    .wka_rd_addr   (wka_rd_addr),
    .wka_rd_valid  (wka_rd_valid),
    .wka_rd_data   (wka_rd_data),
    .wka_wr_en     (xf_wka_wr_en),
    .wka_wr_macro  (xf_wka_wr_macro),
    .wka_wr_addr   (xf_wka_wr_addr),
    .wka_wr_data   (xf_wka_wr_data),
    .wkb_rd_en     (wkb_rd_en),
    .wkb_rd_macro  (wkb_rd_macro),
    .wkb_rd_addr   (wkb_rd_addr),
    .wkb_rd_valid  (wkb_rd_valid),
    .wkb_rd_data   (wkb_rd_data),
    .wkb_wr_en     (wkb_wr_en),
    .wkb_wr_macro  (wkb_wr_macro),
    .wkb_wr_addr   (wkb_wr_addr),
    .wkb_wr_data   (wkb_wr_data),
    .eig_rd_en     (eig_rd_en),
    .eig_rd_macro  (eig_rd_macro),
    .eig_rd_addr   (eig_rd_addr),
    .eig_rd_valid  (eig_rd_valid),
    .eig_rd_data   (eig_rd_data),
    .div_valid     (div_valid),
    .div_coeff     (div_coeff),
    .div_entry     (div_entry),
    .div_out_valid (div_out_valid),
    .div_quotient  (div_quotient),
    .corr_valid    (corr_valid),
    .corr          (corr),
    .corr_x        (corr_x),
    .corr_y        (corr_y)
  );

  // Spectral divider
  ffs_divide u_divide (
    .clk       (divide_clk),
    .rst_n     (core_rst_n),
    .in_valid  (div_valid),
    .coeff     (div_coeff),
    .entry     (div_entry),
    .out_valid (div_out_valid),
    .quotient  (div_quotient)
  );

  // Phase output
  ffs_phase u_phase (
    .clk          (phase_clk),
    .rst_n        (core_rst_n),
    .start        (phase_start),
    .phase_scale  (phase_scale),
    .done         (phase_done),
    .hgt_rd_en    (ph_hgt_rd_en),
    .hgt_rd_macro (ph_hgt_rd_macro),
    .hgt_rd_addr  (ph_hgt_rd_addr),
    .hgt_rd_valid (hgt_rd_valid & hgt_rd_for_phase),
    .hgt_rd_data  (hgt_rd_data),
    .phs_valid    (phase_valid),
    .phs_first    (phase_first),
    .phs_data     (phs_data),
    .phs_ready    (phs_ready)
  );

  // Shared bank ports: WKA is written by the resampler in P1 and by the
  // transform in P3; HGT is read by the warper in P1 and P5 and by P6.
  assign wka_wr_en = wka_wr_from_xform ? xf_wka_wr_en : rs_wka_wr_en;
  assign wka_wr_macro = wka_wr_from_xform ? xf_wka_wr_macro : rs_wka_wr_macro;
  assign wka_wr_addr = wka_wr_from_xform ? xf_wka_wr_addr : rs_wka_wr_addr;
  assign wka_wr_data = wka_wr_from_xform ? xf_wka_wr_data : rs_wka_wr_data;
  assign hgt_rd_en = hgt_rd_for_phase ? ph_hgt_rd_en : wp_hgt_rd_en;
  assign hgt_rd_macro = hgt_rd_for_phase ? ph_hgt_rd_macro : wp_hgt_rd_macro;
  assign hgt_rd_addr = hgt_rd_for_phase ? ph_hgt_rd_addr : wp_hgt_rd_addr;

  // Memory banks
  ffs_bank #(.FAR(1'b0)) u_bank_tgt (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .rd_en    (tgt_rd_en),
    .rd_macro (2'b00),
    .rd_addr  (tgt_rd_addr),
    .rd_valid (tgt_rd_valid),
    .rd_data  (tgt_rd_data),
    .wr_en    (tgt_wr_en),
    .wr_macro (tgt_wr_macro),
    .wr_addr  (tgt_wr_addr),
    .wr_data  (tgt_wr_data),
    .wr_idle  (tgt_wr_idle)
  );

  ffs_bank #(.FAR(1'b1)) u_bank_wka (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .rd_en    (wka_rd_en),
    .rd_macro (wka_rd_macro),
    .rd_addr  (wka_rd_addr),
    .rd_valid (wka_rd_valid),
    .rd_data  (wka_rd_data),
    .wr_en    (wka_wr_en),
    .wr_macro (wka_wr_macro),
    .wr_addr  (wka_wr_addr),
    .wr_data  (wka_wr_data),
    .wr_idle  (wka_wr_idle)
  );

  ffs_bank #(.FAR(1'b1)) u_bank_wkb (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .rd_en    (wkb_rd_en),
    .rd_macro (wkb_rd_macro),
    .rd_addr  (wkb_rd_addr),
    .rd_valid (wkb_rd_valid),
    .rd_data  (wkb_rd_data),
    .wr_en    (wkb_wr_en),
    .wr_macro (wkb_wr_macro),
    .wr_addr  (wkb_wr_addr),
    .wr_data  (wkb_wr_data),
    .wr_idle  (wkb_wr_idle)
  );

  ffs_bank #(.FAR(1'b1)) u_bank_hgt (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .rd_en    (hgt_rd_en),
    .rd_macro (hgt_rd_macro),
    .rd_addr  (hgt_rd_addr),
    .rd_valid (hgt_rd_valid),
    .rd_data  (hgt_rd_data),
    .wr_en    (hgt_wr_en),
    .wr_macro (hgt_wr_macro),
    .wr_addr  (hgt_wr_addr),
    .wr_data  (hgt_wr_data),
    .wr_idle  (hgt_wr_idle)
  );

  ffs_bank #(.FAR(1'b1)) u_bank_eig (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .rd_en    (eig_rd_en),
    .rd_macro (eig_rd_macro),
    .rd_addr  (eig_rd_addr),
    .rd_valid (eig_rd_valid),
    .rd_data  (eig_rd_data),
    .wr_en    (eig_wr_en),
    .wr_macro (eig_wr_macro),
    .wr_addr  (eig_wr_addr),
    .wr_data  (eig_wr_data),
    .wr_idle  (eig_wr_idle)
  );

endmodule
