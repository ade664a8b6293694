R16: whole sign-off of the solve-time ECO, record written, goals failed
=======================================================================

``signoff run signoff/langen_ffs_eco1.toml --record -j 8`` in the working
tree at commit ``955e9bf`` (the ECO's scripts and patches as at R15's
second layout; this commit adds only the ECO's own utilization check and
the make targets). ``make handoff`` and ``make eco-src eco-handoff`` were run
first on a new machine, from an empty build folder. The ECO's report
(``build/eco/backend/reports/eco1.txt``) gave the same figures as R15's
second layout: setup at SS +21.1 ps in the flow's timing, 613 cells added,
17 removed, 23 resized, 2 moved, 232 of the 1.1 nets rerouted, 71 hold
buffers.

Verdict
-------

.. code-block:: text

   FAIL  goals        6 of 7 items passed, 0 s
           fail nets_rerouted: 862 (at most 300)
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL langen_ffs_eco1 (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed: lock, size, placement, structure, bench (16 of
16 items, ``test=solve_time`` among them), design, grid, equiv, frozen,
coverage, electrical, parasitics, slack (42 of 42), corners, lvs,
crossings, exceptions, constrained, clocks, sdc, power, macros, gatesim,
ir, routing, mutants, drc and rtl. The run took 53 minutes; rtl ended last
(3,177 s).

The goal that failed
--------------------

The frozen check's figures were 613 cells added, 17 removed, 23 resized,
2 moved and 862 nets rerouted. The goals for the first four passed (700,
20, 40, 5). 862 is 613 + 17 + 232: the frozen check counts each new net
(one for each added cell, ``nets_new 613`` in ``eco1.txt``) and each removed
net (17) as rerouted, besides the 232 nets of the 1.1 layout whose wires
changed. The goal of 300 had been written on the project's own count, which
holds only those 232 (R15 record). The patch netlist alone adds 432 cells
and so at least 432 new nets, so no layout of this change can meet the
goal as it stands.

The goal was not raised. ``signoff/pending`` lists
``langen_ffs_eco1:goals:nets_rerouted`` with that reason, and a second goal,
``kept_nets_rerouted = nets_rerouted - cells_added - cells_removed``, at
most 300, holds the 1.1 layout's nets to the bound that the first goal was
written for. A whole run of this configuration can end at best SIGNOFF
OPEN, and ``signoff run --release``, which allows nothing open, cannot pass
on it.

Main figures against 1.1
------------------------

Sign-off's figures; 1.1 from R14.

===================================  ================  ================
figure                               1.1 (R14)         ECO (R16)
===================================  ================  ================
setup at SS, func                    +45.7 ps          +30.4 ps
hold at SS / TT / FF                 +31.8 / +18.9 /   +31.8 / +18.9 /
                                     +9.0 ps           +9.0 ps
setup at SS, shift                   +725.7 ps         +679.6 ps
clock skew                           39.3 ps           40.6 ps
clock slew at TT                                       49.8 ps (at most 60)
standard cells after layout          145,236           145,832
cell area                            24,577.5 um2      24,652.4 um2
utilization (sign-off's count)       52.21%            52.28%
routed wire                          1.0719e6 um       1.0853e6 um
power, workload at TT (e)            191.6 mW          191.6 mW
IR drop, VSS / VDD (e)               0.42% / 0.33%     0.42% / 0.33%
registers                            35,436            35,520
rtl: points on random cycles         2,083 of 109,156  2,078 of 109,408
mutants                              29/30, 18/20      29/30, 18/20
===================================  ================  ================

The worst setup path at SS is new logic: ``u_seq.warp_start`` to
``u_seq.u_solve_timer.cur_cycles[9]``, +30.4 ps. Hold is unchanged at
every corner (``u_phase.phs_data[29]`` to ``u_phase.skid_data[28]``). The
ECO's registers ``u_ring.snap_solve_time`` start the shift-mode output hold
path at FF (+70.6 ps to ``scan_out[8]``). The three surviving mutants are
those of 1.1 (27 in ``u_xform``, 106 in the TGT bank, 112 in
``u_seq.mean``). One of the 30 mutants of the ``all`` draw (number 18) was
in the solve timer, and the bench caught it.

The new own utilization check on this layout:

.. code-block:: text

   PASS utilization: 51.76% placed with the ECO (base placed cells 24375 um2, ECO adds 75.0 um2 to the base's 24907 um2 routed), 52.28% routed, limit 52.0%

and on its bad input (1,200 flops added), as it must:

.. code-block:: text

   FAIL utilization: 52.10% placed with the ECO (base placed cells 24375 um2, ECO adds 424.9 um2 to the base's 24907 um2 routed), 52.63% routed, limit 52.0%

What followed
-------------

The 14 figures in ``runs/signoff.csv`` under ``langen_ffs_eco1`` are this
run's. The pending row and the second goal were committed with them
(``f080be8``), and ``make signoff``, which now signs off the ECO, was run
from a clean checkout of that commit (R17).
