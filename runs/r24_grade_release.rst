R24: release 1.3's sign-off with the release bars, SIGNOFF PASS
===============================================================

``SIGNOFF_RELEASE=1 SIGNOFF_JOBS=8 make signoff`` in a fresh clone of commit
``8861757``, with ``build`` a link to an empty folder, started at 03:19 UTC.
``make signoff`` runs ``scripts/signoff_1g1.sh``. It applied the patches to
a copy (``make eco-src``), built the grade's layout in ``build/g1g1`` from
the patched RTL to GDS and views (``make grade-handoff``), ran ``signoff run
signoff/langen_ffs_1g1.toml -j 8 --release`` and then every own check on the
grade's layout. The whole target took about 75 minutes, to 04:34 UTC. The
last check of the sign-off run, rtl, ended at 3,922 s. The run shared the
machine with a CI run and with R25, the rebuild of releases 1.1 and 1.2.

The layout is the one that R22 built and R23 signed off. The final DEF's
sha256 is ``afef75290a7eb289ce81...``, the same as R22's and R23's.

Verdict
-------

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 299 s
   PASS  slack        42 of 42 items passed, 751 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
   PASS  rtl          7 of 7 items passed, 3922 s
           note: not a full proof: 2082 of 109408 compare points rest on 20000 random cycles (...)
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS langen_ffs_1g1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

   Own checks:
     PASS 1g1_utilization
     PASS 1g1_utilization_case
     PASS 1g1_clock_report
     PASS 1g1_hold_cells
     PASS 1g1_slvt_share
     PASS 1g1_scan_flush
     PASS 1g1_units_and_four_state_reset
   Sign-off: SIGNOFF PASS (exit 0; build/signoff/g1g1/report.json)

``report.json`` holds ``"release": true`` and an empty ``not_run`` list. The
29 checks that passed: size, placement, structure, bench, design, grid,
frozen, coverage, equiv, macros, electrical, parasitics, slack, corners,
lvs, crossings, exceptions, clocks, constrained, sdc, power, gatesim, ir,
routing, mutants, drc, rtl, goals and record. ``signoff/pending`` was
empty, so nothing was open for ``--release`` to refuse.

Lock was not applicable because the fresh clone had no locked copy beside
it, so nothing was compared, as in R19. Antenna, rebuilt, levels and faults
had nothing to judge, as in R23: the kit has no antenna rules, no view is
rebuilt, no macro is a hardened block and no fault is listed.

Figures
-------

Sign-off's figures unless marked "own". R23's sign-off figures and R22's
own checks are on the same layout.

========================================  ===================  ===================
figure                                    R22 / R23            R24
========================================  ===================  ===================
setup at SS / TT / FF, func               +31.6 / +188.7 /     +31.6 / +188.7 /
                                          +239.3 ps            +239.3 ps
setup at SS, shift                        +637.5 ps            +637.5 ps
hold at SS / TT / FF, both modes          +30.3 / +16.4 /      +30.3 / +16.4 /
                                          +7.7 ps              +7.7 ps
clock skew / port skew                    30.5 / 18.4 ps       30.5 / 18.4 ps
clock insertion at SS / FF (own)          265.5 / 175.9 ps     265.5 / 175.9 ps
clock skew at SS / FF (own)               41.9 / 27.9 ps       41.9 / 27.9 ps
macro lead at FF / SS (own)               1.6 to 7.4 /         1.6 to 7.4 /
                                          5.6 to 19.1 ps       5.6 to 19.1 ps
hold cells (own)                          0.64%, 1,966 cells   0.64%, 1,966 cells
SLVT (own)                                4.0%, 5,717 cells    4.0%, 5,717 cells
utilization, placed (own)                 51.8%                51.8%
utilization, routed                       52.28%               52.28%
power on the workload at TT (e)           204.2 mW             204.2 mW
leakage (e)                               2.69 mW              2.69 mW
IR drop, VSS / VDD (e)                    0.42% / 0.43%        0.42% / 0.43%
cell area                                 24,646.0 um2         24,646.0 um2
placed cells                              144,640              144,640
solve time, stall run / workload          95,746 / 84,655      95,746 / 84,655
die area                                  103,231 um2          103,231 um2
rtl: points on random cycles              2,082 of 109,408     2,082 of 109,408
mutants caught, all / control             29/30, 18/20         29/30, 18/20
========================================  ===================  ===================

"e" marks figures that rest on the SRAM macro's typical-only view or its
estimated 3 mW.

R24 read the same figures. Of the 96 figures in ``report.json`` only
``rtl_simulation_s``, the bench's run time, differs from R23's (13.128 s
there, 13.119 s here). The checks' own run times differ too (rtl 3,922 s
against 3,823 s), and both runs shared the machine with a CI run. Every
item of every check that both runs judged passed with the same text, apart
from the build folder's path. The report differs from R23's in three more
places, none of them a figure: ``"release"`` is true here and false in R23,
lock is not applicable here and passed in R23, and record passed here where
R23 wrote the record instead.

The hand-off files of this build are byte for byte those of the build that
R23 signed off (abstract, netlist, SPEF and Liberty models of the three
corners, both SDCs, the pin table and the clock report), except the GDS.
The two GDS files differ only in the dates in their library and cell
headers, and are equal with those dates blanked.

Frozen check and goals
----------------------

Ports, pins, pin order and outline against the extract of release 1.2's
final layout: 0 changes each. Goals: ``bench_max_solve_cycles`` 95,746 of
at most 100,000, ``die_area_um2`` 103,231 of at most 103,232.

Record check
------------

The record check judged the run against the 14 figures that R23 wrote to
``runs/signoff.csv`` and passed on all 16 items. This run wrote no record.

.. code-block:: text

   listed: 0 figures are not in runs/signoff.csv (--record writes them)
   measured: 0 recorded figures were not measured
   bench_solve_cycles: 84655, recorded as 84655 (within 1.69e+03)
   cell_area_um2: 24646, recorded as 24646 (within 493)
   core_area_um2: 1.0151e+05, recorded as 1.0151e+05 (within 2.03e+03)
   die_area_um2: 1.0323e+05, recorded as 1.0323e+05 (within 2.06e+03)
   excepted_endpoints: 355, recorded as 355 (within 0.02)
   exceptions: 17, recorded as 17 (within 0.02)
   hold_slack_ns: 0.007747, recorded as 0.007747 (within 0.0182)
   max_delays_ns: 0.909, recorded as 0.909 (within 0.0182)
   period_ns: 0.909, recorded as 0.909 (within 0.0182)
   power_mw: 204.16, recorded as 204.16 (within 4.08)
   setup_slack_ns: 0.031623, recorded as 0.031623 (within 0.0182)
   synth_cells: 1.3319e+05, recorded as 1.3319e+05 (within 2.66e+03)
   timed_endpoints: 1.4772e+05, recorded as 1.4772e+05 (within 2.95e+03)
   wire_length_um: 1.095e+06, recorded as 1.095e+06 (within 2.19e+04)

Own checks on the grade's layout
--------------------------------

.. code-block:: text

   PASS utilization: 51.8% placed (cells 24487 um2, macros 28090 um2, core 101506 um2), limit 52.0%
   PASS scan_chains: 9 chains, 35514 flops, lengths 4419 4419 4419 4419 4419 4419 4419 4420 161
   check_floorplan: all passed
   FAIL utilization: 53.8% placed (cells 26529 um2, macros 28090 um2, core 101506 um2), limit 52.0%   (the bad input, as it must)
   clk SS: 35356 flops, 20 macros, insertion 223.6 to 265.5 (mean 245.7), skew 41.9, tree skew (flops) 30.6
   clk FF: 35356 flops, 20 macros, insertion 148.1 to 175.9 (mean 157.3), skew 27.9, tree skew (flops) 27.9
   macro lead SS: 5.6 to 19.1 ps
   macro lead FF: 1.6 to 7.4 ps
   hold cells: 1966 of 144640 cells, 157.9 of 24646.0 um2 (0.64%)
   SLVT share 4.0%: PASS
   scan flush: PASS, 9 chains, 35514 flops
   store latency: 1 target frames checked, 0 misses
   PASS smoke_tb store latency checked
   PASS reset_tb
   21 passed, 0 failed

The lines come from the logs in ``build/signoff/own_g1g1/``, the clock
report (``langen_ffs.clock.txt`` in the hand-off folder) and the smoke
test's log in the patched copy. The figures that R22's own checks gave are
the same here. The scan flush through every chain of this layout's netlist
and the patched copy's unit benches with the four-state reset simulation
ran in the grade's sign-off for the first time here, and both passed. The
four-state reset simulation is ``reset_tb``, one of the 21 steps.

Not run
-------

No CI run is part of this record. The final CI run on ``8861757`` is given
in the release note 1.3, section Continuous integration. Lock was judged
only by ``signoff lock`` in the working tree, which passes, not in the
fresh clone.

The run does not rebuild release 1.2, because the frozen check starts from
the committed extract of 1.2's final layout, so no ECO report of 1.2 is
compared here. R25 rebuilt releases 1.1 and 1.2 on their own and found them
identical to R19's build.
