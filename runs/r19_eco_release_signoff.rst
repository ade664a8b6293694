R19: release 1.2's sign-off with the release bars, SIGNOFF PASS
================================================================

``SIGNOFF_RELEASE=1 SIGNOFF_JOBS=8 make signoff`` in a fresh clone of commit
``d727f80``, with ``build`` a link to an empty folder. At that commit ``make
signoff`` ran ``scripts/signoff_eco.sh``, which ``make signoff-1.2`` runs
now. It rebuilt the 1.1 block (``make handoff``), applied the ECO (``make
eco-handoff``), ran ``signoff run signoff/langen_ffs_eco1.toml -j 8
--release`` and then every own check. The whole target took about 79
minutes, from 00:55 to 02:14 UTC. The last check of the sign-off run, rtl,
ended at 3,799 s.

Verdict
-------

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 500 s
           note: placement: frozen.except allows 19 changes
   PASS  slack        42 of 42 items passed, 1368 s
   PASS  rtl          7 of 7 items passed, 3799 s
           note: not a full proof: 2078 of 109408 compare points rest on 20000 random cycles (...)
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS langen_ffs_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

   Own checks:
     PASS eco1_utilization
     PASS eco1_utilization_case
     PASS eco1_clock_report
     PASS eco1_hold_cells
     PASS eco1_slvt_share
     PASS eco1_scan_flush
     PASS eco1_units_and_four_state_reset
   Sign-off: SIGNOFF PASS (exit 0; build/signoff/eco1/report.json)

``report.json`` holds ``"release": true`` and an empty ``not_run`` list. The
29 checks that passed: size, placement, bench, structure, grid, design,
coverage, equiv, macros, frozen, crossings, lvs, electrical, parasitics,
corners, slack, power, constrained, exceptions, clocks, sdc, ir, gatesim,
mutants, routing, drc, rtl, goals and record. ``signoff/pending`` was empty,
so nothing was open and ``--release`` had nothing to refuse.

Lock was not applicable here, unlike R18, because the fresh clone had no
locked copy beside it, so nothing was compared. ``signoff lock`` in the
working tree passes. Antenna, rebuilt, levels and faults had nothing to
judge, as in R18: the kit has no antenna rules, no view is rebuilt, no macro
is a hardened block and no fault is listed.

What changed since R18
----------------------

Commit ``d727f80`` changes three files against ``995b6a3``, the commit of
R18:

* ``signoff/langen_ffs_eco1.toml``: the goal on ``nets_rerouted`` is
  restated on the frozen check's own count, at most 1,020. That is 700 added
  + 20 removed + 300 changed 1.1 nets, from the bounds set before the first
  whole sign-off run (R16), not from the measured 862. The goal had been 300
  until R18, written on the changed 1.1 nets alone, while the frozen
  check's figure also counts every added and removed net.
  ``kept_nets_rerouted`` still holds the changed 1.1 nets to 300.
* ``signoff/pending``: emptied. Its one row was that goal.
* ``eco/bench.patch``: a store-latency checker for design review DR-44
  (below). Like every bench change of 1.2 it stays in the patch. ``tb/``
  is not edited, and ``signoff lock`` holds it equal to the locked copy.

``eco/rtl.patch`` did not change, so the ECO's netlist and layout did not
change either. The ECO's report (``build/eco/backend/reports/eco1.txt``) is
the same as R18's to the last digit, the hand-off files have R18's sizes,
and of the 97 figures in ``report.json`` only ``rtl_simulation_s`` differs
(18.0 s in R18, 15.1 s here).

Store-latency checker
~~~~~~~~~~~~~~~~~~~~~

``tests/units/store_latency_check.sv`` is bound into the top with ``bind``,
because the sign-off bench may not reach inside the design. It runs on the
free-running core clock and checks both directions. Every completing target
beat (taken in ``FRAME_LOAD`` at count 2047, not a first beat, not an
eigenvalue frame) must be followed by ``frame_stored`` exactly 19 cycles
later, and every ``frame_stored`` must have had such a beat 19 cycles
before. A dropped frame never reaches ``FRAME_LOAD``, and a core reset
clears the beats in flight. The ingest's own ``store_latency`` assertion
stays as it was.

The checker runs in the top smoke test of ``tests/units/run_top.sh``, which
is the own check ``eco1_units_and_four_state_reset`` and must see at least
one frame checked, and in every top-bench run of
``tests/units/run_solve_time_cases.sh``. That script was run on the patched
copy on its own, outside ``make signoff``. It ended 26 passed, 0 failed, and
its clean runs checked 2, 40, 2 and 3 frames. Its two new bad inputs fail
the checker as they must:

============================================  ===============  ===================================================================
bad input                                     change           message
============================================  ===============  ===================================================================
``tests/cases/solve_time_store_late.sed``     one cycle late   frame_stored missing 19 cycles after a target frame's last beat
``tests/cases/solve_time_store_early.sed``    one cycle early  frame_stored without a target frame's last beat 19 cycles before
============================================  ===============  ===================================================================

Figures
-------

Sign-off's figures unless marked "own". R19 read the same figures as R18.

========================================  ===================  ===================
figure                                    R18                  R19
========================================  ===================  ===================
setup at SS / TT / FF, func               +30.4 / +246.2 /     +30.4 / +246.2 /
                                          +307.9 ps            +307.9 ps
setup at SS / TT / FF, shift              +679.6 / +793.1 /    +679.6 / +793.1 /
                                          +853.0 ps            +853.0 ps
hold at SS / TT / FF, both modes          +31.8 / +18.9 /      +31.8 / +18.9 /
                                          +9.0 ps              +9.0 ps
output hold at FF, func / shift           +71.8 / +70.6 ps     +71.8 / +70.6 ps
clock skew / port skew                    40.6 / 23.5 ps       40.6 / 23.5 ps
clock insertion at SS / FF (own)          295.5 / 190.5 ps     295.5 / 190.5 ps
macro lead at FF (own)                    8.9 ps               8.9 ps
hold cells (own)                          0.99%                0.99%
SLVT (own)                                0.8%                 0.8%
power on the workload at TT (e)           191.6 mW             191.6 mW
leakage (e)                               2.65 mW              2.65 mW
IR drop, VSS / VDD (e)                    0.42% / 0.33%        0.42% / 0.33%
cell area                                 24,652.4 um2         24,652.4 um2
placed cells                              145,832              145,832
utilization, routed                       52.28%               52.28%
utilization, placed with the ECO (own)    51.76%               51.76%
solve time, stall run / workload          95,756 / 84,662      95,756 / 84,662
die area                                  103,231 um2          103,231 um2
rtl: points on random cycles              2,078 of 109,408     2,078 of 109,408
========================================  ===================  ===================

"e" marks figures that rest on the SRAM macro's typical-only view or its
estimated 3 mW.

Worst paths
-----------

.. code-block:: text

   setup/func/SS    +0.030387 ns  u_seq.warp_start$_SDFF_PP0_/QN to u_seq.u_solve_timer.cur_cycles[9]$_SDFFE_PP0P_/D
   setup/func/TT    +0.24619 ns   phs_ready to u_phase.phs_data[63]$_DFFE_PP_/D
   setup/func/FF    +0.30791 ns   phs_ready to u_phase.phs_data[55]$_DFFE_PP_/D
   setup/shift/SS   +0.67955 ns   u_seq.status_frame_count[2]$_DFFE_PP_/QN to u_ring.snap_frame_count[2]$_SDFFE_PP0P_/D
   setup/shift/TT   +0.79306 ns   (the same path)
   setup/shift/FF   +0.85297 ns   (the same path)
   hold/func/SS     +0.031842 ns  u_phase.phs_data[29]$_DFFE_PP_/QN to u_phase.skid_data[28]$_DFFE_PP_/SI
   hold/func/TT     +0.01888 ns   (the same path)
   hold/func/FF     +0.008967 ns  (the same path)
   hold/shift/SS, TT, FF          the same path and figures as func
   output_hold/func/FF   +0.071825 ns  u_phase.phs_data[38]$_DFFE_PP_/QN to phs_data[38]
   output_hold/shift/FF  +0.070626 ns  u_ring.snap_solve_time[0]$_SDFFE_PP0P_/QN to scan_out[8]

Frozen check and goals
----------------------

The frozen check's start is the 1.1 final database. Ports, pins, pin order,
outline and placement: 0 changes each, with ``frozen.except`` allowing 19
changes and no name in it that matches no change. Every goal:

========================  ================  ========  ====
goal                      bound             R19       met
========================  ================  ========  ====
bench_max_solve_cycles    at most 100,000   95,756    yes
die_area_um2              at most 103,232   103,231   yes
cells_added               at most 700       613       yes
cells_removed             at most 20        17        yes
cells_resized             at most 40        23        yes
cells_moved               at most 5         2         yes
nets_rerouted             at most 1,020     862       yes
kept_nets_rerouted        at most 300       232       yes
========================  ================  ========  ====

The first two come from the locked limits file, the rest from the ECO's
configuration. In R18 the same 862 failed the goal of 300.

Record check
------------

The record check judged the run against ``runs/signoff.csv`` (R16's
figures, ``kept_nets_rerouted`` from R17's build) and passed on all 17
items. This run wrote no record.

.. code-block:: text

   listed: 0 figures are not in runs/signoff.csv (--record writes them)
   measured: 0 recorded figures were not measured
   setup_slack_ns: 0.030387, recorded as 0.030387 (within 0.02)
   kept_nets_rerouted: 232, recorded as 232 (within 4.64)
   power_mw: 191.65, recorded as 191.65 (within 3.83)

Own checks on the ECO
---------------------

.. code-block:: text

   PASS utilization: 51.76% placed with the ECO (base placed cells 24375 um2, ECO adds 75.0 um2 to the base's 24907 um2 routed), 52.28% routed, limit 52.0%
   FAIL utilization: 52.10% placed with the ECO (... ECO adds 424.9 um2 ...), limit 52.0%   (the bad input, as it must)
   clk SS: 35356 flops, 20 macros, insertion 248.0 to 295.5 (mean 266.4), skew 47.5
   clk FF: 35356 flops, 20 macros, insertion 160.0 to 190.5 (mean 169.8), skew 30.5
   hold cells: 3064 of 145832 cells, 244.8 of 24652.4 um2 (0.99%)
   SLVT share 0.8%: PASS
   scan flush: PASS, 9 chains, 35514 flops
   store latency: 1 target frames checked, 0 misses
   PASS smoke_tb store latency checked
   21 passed, 0 failed

The last three lines come from the patched copy's ``run_top.sh`` and its
smoke test's log. The four-state reset simulation is among its 21 steps.

Not run
-------

No CI run is part of this record, and
``tests/units/run_solve_time_cases.sh`` is not part of ``make signoff``.
Lock was judged only by ``signoff lock`` in the working tree, not in the
fresh clone.
