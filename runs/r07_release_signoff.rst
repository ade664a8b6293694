R07 Sign-off from a clean checkout
==================================

Layout and sign-off of commit ``e88f5d9`` (RTL of the freeze, ``1e27ffc``),
run as ``SIGNOFF_JOBS=6 SIGNOFF_RECORD=1 make signoff`` in a fresh clone:
synthesis to GDS in 13 minutes, then ``signoff run`` in both modes at every
corner, then the project's own checks. The clone's final DEF was the same,
byte for byte, as the one built in the working tree.

Two changes since R06
---------------------

The shift-mode hold miss of R06 had a cause in the flow's constraints. They
timed ``scan_in[8]`` against ``clk``, but the ring's chain shifts on
``ring_clk``, so its hold check was a clock crossing and hold repair never
saw it. The flow now budgets that input on ``ring_clk``, as the shift mode
does, and repairs it with the rest.

Routing moved the macros' clock lead away from what the tree stage set on
placement estimates, by up to 22 ps, always towards more lead. Three WKA
macros led their registers by 14.1 to 15.6 ps at FF (limit 12). The ECO
stage now reads the lead on extracted wires and puts a buffer in series
with each macro clock that leads by more than 9 ps, sized by timing each
choice. A first try with a fixed BUFx2 overshot by 30 ps and pushed the
TGT macros to 366.9 ps of insertion at SS, because the macro's clock pin is
a heavy load for so small a cell. The sized buffers went on five macros:

=============================  ============  ==================  ==================
macro                          buffer        lead at FF before   lead at FF after
=============================  ============  ==================  ==================
``u_bank_tgt.u_sram0``         BUFx12f       10.1 (R06)          3.0
``u_bank_tgt.u_sram1``         BUFx12f       9.9 (R06)           2.8
``u_bank_wka.u_sram1``         BUFx8         14.1 (R06)          8.0
``u_bank_wka.u_sram2``         BUFx4         15.2 (R06)          1.8
``u_bank_wka.u_sram3``         BUFx4         15.6 (R06)          2.2
=============================  ============  ==================  ==================

Results
-------

======================  ============  ============
figure                  R06           R07
======================  ============  ============
cells after layout      146,232       146,354
hold cells              1.18%         1.23%
clock insertion, SS     347.4 ps      346.8 ps
clock skew, SS / FF     50.4 / 29.5   48.8 / 28.7
tree skew, SS / FF      42.0 / 26.7   38.0 / 28.3
macro lead, FF          15.6 ps       8.9 ps
shift hold, FF          -2.3 ps       met
flow setup WNS, SS      +40.7 ps      +27.9 ps
flow hold WNS, FF       +1.4 ps       +10.3 ps
======================  ============  ============

The flow's figures are those of the ECO stage on extracted wires. After
the five macro clocks became later, the ECO's hold repair added 178
buffers; in R06 it found nothing to repair. Where they went was not
examined.

Sign-off (``build/signoff/full/report.json``):

``SIGNOFF FAIL langen_ffs (not signed off): 27 passed; failed: rtl; not
applicable: lock, frozen, antenna, levels, faults, record``. lock has
nothing to compare in a clone outside the project's folder, and passes in
the working tree. record wrote ``runs/signoff.csv``.

=============  ======  ====================================================
check          result  figure or item
=============  ======  ====================================================
rebuilt        pass    IR feed points equal the layout's
design, size   pass    132,686 synthesized cells
structure      pass
bench          pass    ten runs; solve 84,662 to 95,756 cycles
placement      pass    146,354 cells, 24,722 um2, 52.35% utilization
coverage       pass    99.2% lines, 99.1% branches
grid           pass
crossings      pass
lvs            pass
macros         pass
equiv          pass    final netlist against synthesis, scan_en at 0
power          pass    191.4 mW (116.5 mW of it the macros',
                       typical view and 3 mW each)
gatesim        pass    synthesized and final netlists, 20 runs
electrical     pass
parasitics     pass
corners        pass
slack          pass    42 of 42 items
ir             pass    0.46% (3.2 mV)
exceptions     pass    17 exceptions, 291 endpoints
constrained    pass
clocks         pass    clock skew 40.0 ps, port skew 14.5 ps, slew 37.8 ps
sdc            pass
routing        pass    0 router violations, 1,125,296 um of wire
mutants        pass    28 of 30 and 19 of 20 caught
drc            pass    0 violations on 218 of 1,088 windows; 162,857
                       markers in rules that stock blocks break too
goals          pass    bench_max_solve_cycles 95,756 of 100,000
rtl            fail    782 of 35,349 registers read as different
=============  ======  ====================================================

Timing by mode and corner (sign-off's extraction):

=======  ======  ==========  =========
mode     corner  setup WNS   hold WNS
=======  ======  ==========  =========
func     SS      +36.1 ps    +26.8 ps
func     TT      +235.1 ps   +17.7 ps
func     FF      +299.3 ps   +9.6 ps
shift    SS      +741.6 ps   +26.8 ps
shift    TT      +830.8 ps   +17.7 ps
shift    FF      +879.0 ps   +9.6 ps
=======  ======  ==========  =========

The worst setup path runs from the transform engine's divider entry
(``u_xform.div_entry[4]``) into the divider (``u_divide.part_low[0][22]``).
The worst hold at FF is a scan path inside the divider
(``u_divide.rounded[0][8]`` to ``rounded[0][9]/SI``).

The rtl check failed as follows:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 9022 s
           fail registers: 782 of 35349 registers' next states differ from
           the RTL: u_bank_wka.queue_macro[0], ..., u_resample.d_t00[0][0]
           and 777 more
           note: 205 registers of the RTL have no partner: u_xform.word_odd[111], ...
           note: 76 registers of the final netlist have no partner:
           u_resample.side_dl[2][0][0], ...

Of the points it lists, 722 differ (718 in ``u_resample``, 4 in
``u_bank_wka``), 60 are the resampler's ``d_dl``, ``d_fx`` and ``d_fy``,
unpaired, and 1,929 in the transform engine, warp, phase, ingest and
divider are undecided and rest on random runs. The netlist holds
``side_dl[2]``, ``side_fx[2]`` and ``side_fy[2]`` where the RTL has those
D-stage registers, so the proof compares everything behind them against
unpaired values. The equivalence check of the placed netlist against the
RTL passes (``make equivalence``, in CI), and so do both gate-level
simulations. The configuration now lists the resampler and the WKA
queue's macro select under ``[[retimed]]``.

Own checks, as ``make signoff`` printed them:

.. code-block:: text

   Own checks:
     PASS utilization
     PASS floorplan_cases
     PASS clock_report
     PASS hold_cells
     PASS slvt_share
     PASS scan_flush
     PASS backend_cases
     PASS rtl_units_and_four_state_reset
   Sign-off: SIGNOFF FAIL (exit 1; build/signoff/full/report.json)

The clock report read insertion 298.0 to 346.8 ps at SS and 180.5 to
209.2 ps at FF, skew 48.8 and 28.7 ps, tree skew 38.0 and 28.3 ps, and a
macro lead of -17.5 to 8.9 ps at FF. Hold cells take 305.2 of 24,722.1 um2
(1.23%), no cell is SLVT, and the scan flush passed through all nine chains
(35,430 flops). The whole run took 2 hours 55 minutes: 13 minutes of
layout, 2 hours 31 minutes of sign-off at 6 jobs (rtl finished last), and
8 minutes of own checks.

After the whole run
-------------------

Three runs of single checks followed on the same layout (the working tree's
build, whose final DEF and netlists equal the clone's):

============================================  ======  ================================
run                                           result  figure
============================================  ======  ================================
``--only rtl``, with ``[[retimed]]``           pass    7 of 7 items, 2,080 of 109,156
(commit ``534fc1e``)                                   points on 20,000 random cycles
``make signoff-function``, bench of            pass    29 of 30 and 19 of 20 mutants
``35b3237``                                            caught; 99.2% lines, 99.1%
                                                       branches
``--only gatesim``, bench of ``35b3237``      pass    20 of 20 items
============================================  ======  ================================

The bench of ``35b3237`` checks the status word 200 cycles after a ring
reset, and so catches this draw's ``u_sync_ring_up`` survivor. The other
two survivors change nothing at the ports: a P5 start of the transform
engine always comes with valid, and TGT writes never meet a TGT read, so
the TGT bank's second write-queue entry is never used.

Every check has now passed on this layout, but rtl, gatesim and the
function checks did so outside the whole run, so the block is not signed
off until one whole run ends ``SIGNOFF PASS``.
