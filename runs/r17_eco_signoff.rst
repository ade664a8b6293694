R17: make signoff from a clean checkout, failed on the record check alone
=========================================================================

``SIGNOFF_JOBS=8 make signoff`` in a fresh clone of commit ``0f85885``, with
``build`` a link to an empty folder, on a new machine. ``make signoff``
(``scripts/signoff_eco.sh``) rebuilt the 1.1 block (``make handoff``),
applied the ECO (``make eco-handoff``), ran ``signoff run
signoff/langen_ffs_eco1.toml -j 8`` and then every own check. The ECO's
report (``build/eco/backend/reports/eco1.txt``) gave the same figures as
R16's build, to the last digit.

Verdict
-------

.. code-block:: text

   OPEN  goals        7 of 8 items passed, 0 s
           fail nets_rerouted: 862 (at most 300) [open: 862 against the goal of 300 (R16). ...]
   FAIL  record       15 of 16 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): kept_nets_rerouted
   SIGNOFF FAIL langen_ffs_eco1 (not signed off): 28 passed; failed: record; open: goals; not applicable: antenna, rebuilt, levels, faults

   Own checks:
     PASS eco1_utilization
     PASS eco1_utilization_case
     PASS eco1_clock_report
     PASS eco1_hold_cells
     PASS eco1_slvt_share
     PASS eco1_scan_flush
     PASS eco1_units_and_four_state_reset
   Sign-off: SIGNOFF FAIL (exit 1; build/signoff/eco1/report.json)

Every other check passed (lock, size, placement, bench, structure, grid,
design, equiv, coverage, frozen, crossings, parasitics, electrical, slack,
corners, lvs, macros, exceptions, constrained, clocks, sdc, power, routing,
gatesim, ir, mutants, drc, rtl). The sign-off run took 62 minutes at 8
jobs; rtl ended last (3,719 s).

Why the record check failed
---------------------------

The goal ``kept_nets_rerouted`` was added after R16 had written the ECO's
record, so ``runs/signoff.csv`` held no figure for it. The 14 figures
that R16 recorded matched exactly. ``signoff run
signoff/langen_ffs_eco1.toml --record --only frozen,goals -j 8 --out
build/signoff/eco1_record`` on this build wrote the one figure
(``kept_nets_rerouted=232``) and nothing else, and commit ``995b6a3``
holds it. That run's goals check ended in errors on the two goals of the
locked limits file whose figures come from checks that ``--only`` left out
(``bench_max_solve_cycles``, ``die_area_um2``), as a partial run must; its
verdict is not a sign-off. ``make signoff`` was then run again from a clean
checkout (R18).

Figures
-------

Sign-off's figures, equal to R16's in every figure below.

===================================  ================  ================
figure                               1.1 (R14)         R17
===================================  ================  ================
setup at SS / TT / FF, func          +45.7 ps at SS    +30.4 / +246.2 /
                                                       +307.9 ps
hold at SS / TT / FF                 +31.8 / +18.9 /   +31.8 / +18.9 /
                                     +9.0 ps           +9.0 ps
setup at SS, shift                   +725.7 ps         +679.6 ps
clock skew / port skew                39.3 ps          40.6 / 23.5 ps
clock slew                                             49.8 ps
standard cells after layout          145,236           145,832
cell area                            24,577.5 um2      24,652.4 um2
utilization                          52.21%            52.28%
routed wire                          1.0719e6 um       1.0853e6 um
power, workload at TT (e)            191.6 mW          191.6 mW
IR drop, VSS / VDD (e)               0.42% / 0.33%     0.42% / 0.33%
registers                            35,436            35,520
rtl: next states proved              33,353            33,442
rtl: points on random cycles         2,083 of 109,156  2,078 of 109,408
coverage, lines / branches                             99.21% / 99.08%
mutants, all / control               29/30, 18/20      29/30, 18/20
solve time, stall run / workload     95,756 / 84,662   95,756 / 84,662
===================================  ================  ================

Worst paths (sign-off's slack check):

.. code-block:: text

   setup/func/SS   +0.030387 ns  u_seq.warp_start$_SDFF_PP0_/QN to u_seq.u_solve_timer.cur_cycles[9]$_SDFFE_PP0P_/D
   hold/func/FF    +0.008967 ns  u_phase.phs_data[29]$_DFFE_PP_/QN to u_phase.skid_data[28]$_DFFE_PP_/SI
   setup/shift/SS  +0.67955 ns   u_seq.status_frame_count[2]$_DFFE_PP_/QN to u_ring.snap_frame_count[2]$_SDFFE_PP0P_/D
   output_hold/shift/FF  +0.070626 ns  u_ring.snap_solve_time[0]$_SDFFE_PP0P_/QN to scan_out[8]

Frozen check and goals:

.. code-block:: text

   ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
   placement 0 changes (frozen.except allows 19 changes; 0 names match no change)
   cells_added 613 (at most 700), cells_removed 17 (at most 20),
   cells_resized 23 (at most 40), cells_moved 2 (at most 5),
   nets_rerouted 862 (at most 300): open, kept_nets_rerouted 232 (at most 300)

Own checks on the ECO
---------------------

.. code-block:: text

   PASS utilization: 51.76% placed with the ECO (base placed cells 24375 um2, ECO adds 75.0 um2 to the base's 24907 um2 routed), 52.28% routed, limit 52.0%
   FAIL utilization: 52.10% placed with the ECO (... ECO adds 424.9 um2 ...), limit 52.0%   (the bad input, as it must)
   clk SS: 35356 flops, 20 macros, insertion 248.0 to 295.5 (mean 266.4), skew 47.5
   clk FF: 35356 flops, 20 macros, insertion 160.0 to 190.5 (mean 169.8), skew 30.5
   macro lead FF: -23.5 to 8.9 ps; clock report: PASS
   hold cells: 3064 of 145832 cells, 244.8 of 24652.4 um2 (0.99%): PASS
   SLVT share 0.8%: PASS
   scan flush: PASS, 9 chains, 35514 flops
   units: 20 passed, 0 failed (the patched copy's run_top.sh, four-state reset included)

Picture
-------

``runs/langen_ffs_eco1.png`` was made from this build by
``flow/eco_image.py``: 613 cells added, 17 removed, 471 of the added cells
within 83.4 x 121.5 um at the west end, 142 elsewhere. By name, in the
ECO report's cell list (``build/eco/backend/reports/eco1.txt.cells``), the
613 are the patch netlist's 432 cells (347 logic cells named ``eco1_*``,
the 84 registers under their RTL names and one inverter,
``eco1_u_rst_core._06_``), 101 slew and load buffers (``load_slew*``), 71 hold buffers (``hold*``) and 9 scan
buffers (``eco1_scan_buffer_*``). The same script
given the ECO's DEF as its own base stopped with ``no cell is new against
the base DEF`` (exit 1).
