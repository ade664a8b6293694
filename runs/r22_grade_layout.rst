R22: second layout of the 1.1 GHz grade, with release 1.2's pins
=================================================================

``make grade-handoff`` at commit ``9fd695c``, with the pins taken from
release 1.2's final layout (``pin_def`` in ``flow/grade_1g1.tcl``). The
layout was built again at that commit and gave the same final DEF as before
(sha256 ``afef7529...``).

Figures
-------

The flow's own timing after the ECO stage, the probe's on the SS SPEF, and
the own checks' figures:

=======================================  ======================  ======================
figure                                   R21                     R22
=======================================  ======================  ======================
setup at SS                              +37.5 ps                +25.4 ps
hold at SS                                                       +24.9 ps
hold at FF                               +11.4 ps                +4.8 ps
setup at SS, probe                                               +23.3 ps, no failing
                                                                 endpoint
target port, in / out (probe)                                    +123.9 / +152.5 ps
phase port, in / out (probe)                                     +84.9 / +132.2 ps
to / from the macros (probe)                                     +266.9 / +498.8 ps
SLVT cells (own)                         4.8%                    4.0%
hold cells (own)                         0.76%                   0.64% (1,966 cells,
                                                                 157.9 of 24,646.0 um2)
clock skew at SS / FF (own)              59.8 ps at SS           41.9 / 27.9 ps
clock insertion at SS (own)              249.1 to 308.9 ps       223.6 to 265.5 ps
clock insertion at FF (own)                                      148.1 to 175.9 ps
macro clock lead at FF (own)                                     1.6 to 7.4 ps
utilization, placed (own)                                        51.8%
cells after layout                       145,597                 144,640
=======================================  ======================  ======================

The R21 record gives no figure where its column is blank. The probe is ``make grade-probe`` on the
grade's final database.

Sign-off, in part
-----------------

Two partial runs of ``signoff run signoff/langen_ffs_1g1.toml`` on this
layout:

* ``--only frozen``: 4 of 4 items (ports, pins, pin_order, outline, 0
  changes each) against release 1.2's die and pins. Its goals check ended
  in errors on the two goals whose figures come from checks that the run
  left out (``bench_max_solve_cycles``, ``die_area_um2``), as a partial run
  must.
* ``--only bench``: 16 of 16 items, with ``clk`` at 0.909 ns.

Neither verdict is a sign-off. The grade's whole sign-off was not part of
this run.

Decision: the pins now match release 1.2, and the layout meets 909 ps in the
flow's timing and in the probe, with the hold cells, SLVT share, skew and
utilization within their targets. The grade goes on to its whole sign-off
with this layout.
