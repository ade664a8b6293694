R14: release sign-off of 1.1 from a clean checkout
==================================================

``SIGNOFF_JOBS=6 SIGNOFF_RELEASE=1 make signoff`` in a fresh clone of
``6436a80`` beside the project's folder, with ``build/`` linked to an empty
folder. The first attempt rebuilt the block from the committed files (13
minutes), passed every own check, and
lost its sign-off run when the machine ran out of memory: the kernel
stopped a sign-off process of 12.8 GB while an ECO sign-off run and an ECO
layout ran beside it. ``make signoff`` was then run again, alone, in the
same clone. Its ``make handoff`` found every stage's inputs unchanged and
built nothing, so it signed off the first attempt's build. The sign-off run
took about 80 minutes at six jobs, with CI running beside it for its last 8.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 3848 s
   PASS  drc          3 of 3 items passed, 4830 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS langen_ffs: 30 passed; not applicable: frozen, antenna, levels, faults

   Own checks:
     PASS utilization
     PASS floorplan_cases
     PASS clock_report
     PASS hold_cells
     PASS slvt_share
     PASS scan_flush
     PASS backend_cases
     PASS rtl_units_and_four_state_reset
     MADE hold_cells_report (build/backend/reports/hold_cells_eco.txt)
   Sign-off: SIGNOFF PASS (exit 0; build/signoff/full/report.json)

The run is a release run (``--release``), so it is also the release run of
1.1 on this build. The record check judged it against R13's figures:

.. code-block:: text

   figures: bench_solve_cycles=84662 synth_cells=1.3279e+05 die_area_um2=1.0323e+05
   core_area_um2=1.0151e+05 cell_area_um2=24577 wire_length_um=1.0719e+06 power_mw=191.61
   period_ns=1 setup_slack_ns=0.04568 hold_slack_ns=0.008967 timed_endpoints=1.4738e+05
   exceptions=17 excepted_endpoints=291 max_delays_ns=1

Figures
-------

Every figure equals R13's and R12's, so the layout is R12's.

=======  ======  ==========  =========
mode     corner  setup WNS   hold WNS
=======  ======  ==========  =========
func     SS      +45.7 ps    +31.8 ps
func     TT      +246.0 ps   +18.9 ps
func     FF      +307.4 ps   +9.0 ps
shift    SS      +725.7 ps   +31.8 ps
=======  ======  ==========  =========

.. code-block:: text

   setup/func/SS  0.04568 ns, u_xform.g_shared[2].u_share.a_wre[8]$_DFF_P_/QN to u_xform.g_shared[2].u_share.b_rr_hi[18]$_DFF_P_/D
   hold/func/FF   0.008967 ns, u_phase.phs_data[29]$_DFFE_PP_/QN to u_phase.skid_data[28]$_DFFE_PP_/SI
   drop/VSS       0.42057 % (at most 3), 2.94 mV at clock_macro_u_bank_wka.u_sram2.u_macro (188.622, 122.04)
   drop/VDD       0.33171 % (at most 3), 2.32 mV at clkbuf_1_1__f_clk (431.73, 89.91)
   registers      33353 of 35436 registers' next states proved equal to the RTL
   note: not a full proof: 2083 of 109156 compare points rest on 20000 random cycles

Sign-off gave 191.6 mW at TT on the workload, 145,236 cells and 52.21%
utilization, a clock skew of 39.3 ps and a mean clock arrival of 267.6 ps at
SS. The own checks read 51.7% at placement, hold cells 239.5 of 24,577.5
um2 (0.97%), SLVT 0.8%, and the scan flush passed through all nine chains
(35,430 flops). The clock report:

.. code-block:: text

   clk SS: 35288 flops, 20 macros, insertion 248.0 to 295.1 (mean 266.3), skew 47.1, tree skew (flops) 41.5
   clk FF: 35288 flops, 20 macros, insertion 160.0 to 190.3 (mean 169.8), skew 30.3, tree skew (flops) 24.6

CI (``.ci/run`` in a fresh clone of ``bd9df51`` with an empty ``HOME``) ran
beside the end of this run and ended ``10 passed, 0 failed`` in 7 minutes
49 seconds.

Not checked or open
-------------------

* DRC ran on 218 of the die's 1,088 windows, drawn by sign-off.
* Paths through the SRAM macros, their power and the IR drop rest on the
  macro's typical-only view and an estimated 3 mW a macro.
* Three mutants of sign-off's draw survive (README).
