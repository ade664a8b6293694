R23: whole sign-off of the 1.1 GHz grade with the record, SIGNOFF PASS
========================================================================

``signoff run signoff/langen_ffs_1g1.toml --record -j 8`` in the working
tree, on the grade's layout as built at commit ``9fd695c``. That is the
layout of R22. It was built twice at that commit and both builds gave the
same final DEF (sha256 ``afef7529...``). The report is in
``build/signoff/g1g1_rec/report.json``. This run is the sign-off command
alone. The own checks were not part of it, and their figures on this
layout are R22's. The longest check, rtl, took 3,823 s.

Verdict
-------

.. code-block:: text

   SIGNOFF PASS langen_ffs_1g1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Some of the checks, from ``report.json``:

=========  =========  =======  ================================================
check      items      seconds  note
=========  =========  =======  ================================================
frozen     4 of 4     354
slack      42 of 42   912      paths that touch the macro are estimates
mutants    2 of 2     3,462    three survivors (below)
rtl        7 of 7     3,823    2,082 of 109,408 compare points rest on 20,000
                               random cycles
goals      2 of 2     0
record     n/a        0        14 figures were written to ``runs/signoff.csv``,
                               not compared
=========  =========  =======  ================================================

The 29 checks that passed: lock, design, bench, coverage, mutants, gatesim,
size, equiv, rtl, structure, crossings, frozen, placement, macros, grid,
routing, power, ir, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions and goals. Record was not
applicable because ``--record`` wrote the 14 figures instead of comparing
them. They were committed as ``8861757``, and R24 is judged against them.
Antenna, rebuilt, levels and faults had nothing to judge, as in R19: the
kit has no antenna rules, no view is rebuilt, no macro is a hardened block
and no fault is listed.

Lock passed in the working tree, with the note that the configuration
includes no locked limits file, so its limits are its own. The grade's
limits are tied to the locked file by ``make grade-check-limits`` (in CI),
not by this check.

Figures
-------

Sign-off's figures, with release 1.2's from R19 beside them.

========================================  ===================  ===================
figure                                    1.2 (R19)            1.3 (R23)
========================================  ===================  ===================
``clk`` period                            1.0 ns               0.909 ns
setup at SS / TT / FF, func               +30.4 / +246.2 /     +31.6 / +188.7 /
                                          +307.9 ps            +239.3 ps
setup at SS / TT / FF, shift              +679.6 / +793.1 /    +637.5 / +730.0 /
                                          +853.0 ps            +780.0 ps
hold at SS / TT / FF, both modes          +31.8 / +18.9 /      +30.3 / +16.4 /
                                          +9.0 ps              +7.7 ps
output hold at FF, func / shift           +71.8 / +70.6 ps     +68.4 / +68.4 ps
clock skew / port skew                    40.6 / 23.5 ps       30.5 / 18.4 ps
mean ``clk`` arrival, SS / TT / FF        267.7 / 204.8 /      247.2 / 189.2 /
                                          171.8 ps             159.0 ps
clock slew at TT, worst                   49.8 ps              38.4 ps
power on the workload at TT (e)           191.6 mW             204.2 mW
macros (e) / clock network                116.5 / 16.6 mW      121.9 / 17.7 mW
leakage (e)                               2.65 mW              2.69 mW
IR drop, VSS / VDD (e)                    0.42% / 0.33%        0.42% / 0.43%
                                                               (3.0 mV)
cell area                                 24,652.4 um2         24,646.0 um2
placed cells                              145,832              144,640
cells after synthesis                     132,883              133,192
registers                                 35,520               35,520
utilization, routed                       52.28%               52.28%
routed wire                               1.0853e6 um          1.0950e6 um
timed endpoints / excepted                147,718 / 355        147,720 / 355
solve time, stall run / workload          95,756 / 84,662      95,746 / 84,655
die area                                  103,231 um2          103,231 um2
rtl: points on random cycles              2,078 of 109,408     2,082 of 109,408
coverage, lines / branches                99.21% / 99.08%      99.21% / 99.08%
mutants caught, all / control             29/30, 18/20         29/30, 18/20
DRC markers in stock rules, not judged    158,241 in 14 rules  164,061 in 16 rules
========================================  ===================  ===================

"e" marks figures that rest on the SRAM macro's typical-only view or its
estimated 3 mW. The port skew is the worst of both modes, in shift at FF.
In func it is 7.9 ps at SS, against a limit of 45.5 ps (5% of the period).

The bench ran its 12 tests with ``clk`` at 0.91 ns (the configuration gives
0.909 ns) and passed all 12, and the gate-level runs passed the same 12
tests on the synthesized and the final netlist from four starting states
each. The power check states that the workload ran at 0.91 ns and that the
mode signs it off at 0.909 ns. The workload took 200.8 us of simulated time
and 41.0 uJ, against 220.4 us and 42.2 uJ in R19.

The rtl check's points on random cycles, by unit, from its ``points.txt``:

=========================================  =========  =========
unit                                       R19        R23
=========================================  =========  =========
transform engine, shared butterflies       912        912
transform engine, rotators                 367        376
transform engine, tails                    99         102
warp                                       269        270
resampler                                  144        146
phase                                      112        112
ingest                                     94         85
divider                                    81         79
total                                      2,078      2,082
=========================================  =========  =========

The mutants check gave the same counts as in R19, and the same three
survive: number 27 (``u_xform.result_valid`` stuck at 1 in the P5 start
condition), 106 (``u_bank_tgt.left_valid[0]`` inverted in the write queue)
and 112 (``u_seq.solve_go`` inverted where ``u_seq.mean`` is loaded).

The DRC deck ran on 218 of the 1,088 windows, as in R19. Two rules that stock
blocks also break show markers here and not in R19: ``LIG.SDT.S.8`` (1)
and ``V1.S.4`` (2).

Worst paths
-----------

.. code-block:: text

   setup/func/SS         +0.031623 ns  u_xform.g_shared[2].u_share.a_wre[9]$_DFF_P_/QN to u_xform.g_shared[2].u_share.b_rr_hi[14]$_DFF_P_/D
   setup/func/TT         +0.1887 ns    phs_ready to u_phase.phs_first$_SDFFE_PP0P_/D
   setup/func/FF         +0.23925 ns   (the same path)
   setup/shift/SS        +0.63746 ns   u_seq.status_frame_count[10]$_DFFE_PP_/QN to u_ring.snap_frame_count[10]$_SDFFE_PP0P_/D
   setup/shift/TT        +0.72997 ns   u_ring.copy_steps[2]$_DFFE_PP_/QN to u_seq.cfg_steps[2]$_SDFFE_PP1P_/D
   setup/shift/FF        +0.78 ns      (the same path)
   hold/func/SS          +0.030322 ns  u_phase.phs_data[2]$_DFFE_PP_/QN to u_phase.skid_data[8]$_DFFE_PP_/SI
   hold/func/TT          +0.016396 ns  tgt_data[6] to u_ingest.beat[6]$_DFFE_PP_/D
   hold/func/FF          +0.007747 ns  (the same path)
   hold/shift/SS, TT, FF               the same paths and figures as func
   output_setup/func/SS  +0.15989 ns   u_rst_core.rst_copy_n$_DFF_PN0_/QN to phs_first
   output_hold/func/FF   +0.068411 ns  u_phase.phs_data[62]$_DFFE_PP_/QN to phs_data[62]
   output_hold/shift/FF  +0.068411 ns  (the same path)
   recovery/func/SS      +0.72632 ns   rst_n to u_rst_core.rst_out_n$_DFF_PN0_/RESETN
   min_period/func/SS    +0.752 ns     u_bank_eig.u_sram0.u_macro/clk

The worst setup path at SS is in the complex multiply of a shared
butterfly, where 1.1's was, and no longer in 1.2's solve timer. The worst
hold path at TT and FF is now a target port input rather than the phase
unit's skid register, which keeps the worst hold at SS.

Frozen check and goals
----------------------

The frozen check's start is the committed extract of release 1.2's final
layout (``signoff/langen_ffs_1g2_die_pins.def``). Ports, pins, pin order
and outline: 0 changes each, 4 of 4 items. The configuration lists no
exception.

========================  ================  ========  ====
goal                      bound             R23       met
========================  ================  ========  ====
bench_max_solve_cycles    at most 100,000   95,746    yes
die_area_um2              at most 103,232   103,231   yes
========================  ================  ========  ====

Record
------

The run wrote these figures for ``langen_ffs_1g1`` to ``runs/signoff.csv``:

.. code-block:: text

   bench_solve_cycles 84655     cell_area_um2 24646      core_area_um2 101506
   die_area_um2 103231          excepted_endpoints 355   exceptions 17
   hold_slack_ns 0.007747       max_delays_ns 0.909      period_ns 0.909
   power_mw 204.16              setup_slack_ns 0.031623  synth_cells 133192
   timed_endpoints 147720       wire_length_um 1.09502e+06

Shortest period at SS
---------------------

Besides the sign-off run, ``make grade-probe PROBE_PERIOD=N
PROBE_DIR=build/g1g1/backend`` timed the same layout at shorter
periods. The probe runs the part's functional constraints with ``clk`` at N
ps on the flow's own extraction at SS, and reports setup only. At 909 ps it
ran the grade's own constraints, which are the part's at 909 ps (R22).

=========  ========  =================  ===================
period     WNS       failing endpoints  failing registers
=========  ========  =================  ===================
909 ps     +23.3 ps  0                  0
887 ps     +1.3 ps   0                  0
886 ps     +0.3 ps   0                  0
885 ps     -0.7 ps   1                  1, logic
880 ps     -5.7 ps   5                  4, 3 logic, 1 clock
=========  ========  =================  ===================

The probe's lines at 885 ps:

.. code-block:: text

   setup_wns_ps -0.7
   failing_registers 1 ends 1
   classes logic=1
   unit registers ends classes worst_ps launch logic buffer wire skew gates distance_um
   u_xform.g_shared 1 1 logic:1 -0.7 83.6 670.9 33.0 25.2 -10.3 20 24.91
     worst u_xform.g_shared[3].u_share.a_wim[2]$_DFF_P_/CLK -> u_xform.g_shared[3].u_share.b_ii_lo[26]$_DFF_P_/D
   cells_on_failing_paths 18 L=11 R=4 SL=3

and the path that joins at 880 ps:

.. code-block:: text

   u_warp 1 1 clock:1 -3.6 73.7 642.7 58.1 31.4 -15.0 19 40.32
     worst u_warp.scale[14]$_DFFE_PP_/CLK -> u_warp.w2_lap_high[1][21]$_DFFE_PP_/D

The shortest period at which the layout meets setup at SS is 886 ps. The
path that limits it is a logic path of 20 gates in a shared butterfly, and
at 880 ps a clock-bound path of the warper joins it. At 909 ps the probe
reads +23.3 ps, 8.3 ps under sign-off's +31.6 ps, so its extraction or its
timing is the more pessimistic on this layout. None of these periods was
signed off, and hold, the other corners and the other checks were not run
at them.

Beside the run
--------------

``.ci/run`` ran on a clean clone of ``9fd695c`` with an empty ``HOME``
beside this run and ended 16 passed, 0 failed, in 16 minutes 32 seconds.
Its two new steps, the grade's synthesis and the grade's constraints and
limits against the part's, took 52 s and 128 s.

Not run
-------

The own checks (utilization and its bad input, the clock report, hold
cells, SLVT share, the scan flush and the patched copy's unit benches with
the four-state reset simulation) were not part of this run. R22 gives the
utilization, clock report, hold-cell and SLVT figures on this layout. The
scan flush and the unit benches had not run on it, and R24 runs them. The run was not a release run (no ``--release``).
