R18: release 1.2's sign-off, make signoff from a clean checkout, SIGNOFF OPEN
=============================================================================

``SIGNOFF_JOBS=8 make signoff`` in a fresh clone of commit ``995b6a3``,
with ``build`` a link to an empty folder. It rebuilt the 1.1 block (``make
handoff``), applied the ECO (``make eco-handoff``), ran ``signoff run
signoff/langen_ffs_eco1.toml -j 8`` and then every own check. CI
(``.ci/run`` on another clean clone of ``995b6a3``) ran beside its first
15 minutes: the rebuild, the ECO and the start of the sign-off run. The
whole target took 82 minutes, from 22:31 to 23:53 UTC; the sign-off run
took 65 minutes (22:44 to 23:49), and its last check, rtl, ended at
3,870 s.

Verdict
-------

.. code-block:: text

   OPEN  goals        7 of 8 items passed, 0 s
           fail nets_rerouted: 862 (at most 300) [open: 862 against the goal of 300 (R16). ...]
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN langen_ffs_eco1 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

   Own checks:
     PASS eco1_utilization
     PASS eco1_utilization_case
     PASS eco1_clock_report
     PASS eco1_hold_cells
     PASS eco1_slvt_share
     PASS eco1_scan_flush
     PASS eco1_units_and_four_state_reset
   Sign-off: SIGNOFF OPEN (exit 0; build/signoff/eco1/report.json)

The 29 checks that passed: lock, size, placement, structure, bench, grid,
design, equiv, coverage, frozen, mutants, parasitics, electrical, slack,
corners, lvs, power, exceptions, clocks, constrained, sdc, crossings,
macros, ir, gatesim, routing, drc, rtl and record. ``goals`` is open on the
one row of ``signoff/pending``; every other goal passed, the two of the
locked limits file among them (``bench_max_solve_cycles`` 95,756, at most
100,000; ``die_area_um2`` 103,231, at most 103,232). ``--release`` was not
run, since it allows nothing open.

Same build as R17
-----------------

The ECO's report (``build/eco/backend/reports/eco1.txt``) is the same as
R16's and R17's to the last digit, and of the 97 figures in
``report.json`` only ``rtl_simulation_s`` (15.6 s in R17, 18.0 s here)
differs from R17's. The figures, worst paths, frozen check and own-check
lines of the R17 record therefore hold for this run unchanged; in short:

=====================================  ================  ================
figure                                 1.1 (R14)         1.2 (R18)
=====================================  ================  ================
setup at SS, func                      +45.7 ps          +30.4 ps
hold at SS / TT / FF                   +31.8 / +18.9 /   +31.8 / +18.9 /
                                       +9.0 ps           +9.0 ps
clock skew (sign-off)                  39.3 ps           40.6 ps
clock insertion at SS / FF (own)       295.1 / 190.3 ps  295.5 / 190.5 ps
macro lead at FF (own)                 8.8 ps            8.9 ps
hold buffers (own)                     0.97%             0.99%
SLVT (own)                             0.8%              0.8%
utilization after layout               52.21%            52.28%
standard cells after layout            145,236           145,832
power, workload at TT (e)              191.6 mW          191.6 mW
IR drop, VSS (e)                       0.42%             0.42%
=====================================  ================  ================

The frozen check against the 1.1 final database: 0 changes of ports, pins,
pin order, outline and placement (19 except entries); 613 cells added
(goal 700), 17 removed (20), 23 resized (40), 2 moved (5), 862 nets
rerouted (300, open), ``kept_nets_rerouted`` 232 (300).

Hand-off files in ``build/eco/backend/handoff/``: GDS 225,108,602 bytes,
LEF 51,966, Liberty SS 451,883, TT 448,192, FF 455,262, SPEF 183.2 MB
each, netlist 20,562,685, SDCs 75,980 (func) and 82,058 (shift), clock
report 2,397.

CI beside it
------------

``.ci/run`` on a clean clone of ``995b6a3`` with an empty ``HOME``:

.. code-block:: text

   == all groups ended in 911 s
   14 passed, 0 failed
   real	15m15.217s
