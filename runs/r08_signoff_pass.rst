R08 Whole sign-off from a clean checkout: SIGNOFF PASS
======================================================

Layout and sign-off of commit ``f482e0d`` (RTL of the freeze, ``1e27ffc``),
run as ``SIGNOFF_JOBS=6 SIGNOFF_RECORD=1 make signoff`` in a fresh clone. It
took 2 hours 25 minutes: 19 minutes from synthesis to the hand-off files,
1 hour 57 minutes of ``signoff run`` and 8 minutes of own checks. The clone's
final DEF was the same, byte for byte, as a trial layout of the same flow in
the working tree.

.. code-block:: text

   SIGNOFF PASS langen_ffs: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

lock has nothing to compare in a clone outside the project's folder and
passes in the working tree (``signoff lock``). record wrote
``runs/signoff.csv`` again, because the SLVT tree moved two of its figures
by more than its 2%: hold slack from 9.58 to 8.34 ps and setup slack from
36.1 to 40.5 ps.

What changed since R07
----------------------

The clock tree's buffers are SLVT. In R07 the LVT tree needed eight to nine
levels to balance the island's 30,000 registers against the channels, and
the latest sink (``u_bank_wkb.u_sram3``) arrived at 346.8 ps at SS against
the 350 ps limit. Every buffer of the tree, the taps, the macro clock
buffers and the ECO's lead buffers are now SLVT, and repairs keep to LVT
and RVT. Fill puts SLVT fillers beside them.

=========================  ==================  ==================
figure (own clock report)  R07, LVT tree       R08, SLVT tree
=========================  ==================  ==================
insertion, SS              298.0 to 346.8 ps   228.2 to 292.9 ps
insertion, FF              180.5 to 209.2 ps   160.9 to 205.8 ps
skew, SS / FF              48.8 / 28.7 ps      64.7 / 44.9 ps
tree skew, SS / FF         38.0 / 28.3 ps      50.6 / 44.9 ps
macro lead at FF           -17.5 to 8.9 ps     -20.6 to 8.5 ps
SLVT cells                 0%                  0.8% (1,107)
hold cells                 1.23%               1.31%
=========================  ==================  ==================

The margin on insertion grew from 3.2 to 57.1 ps, and the margin on skew
fell from 31.2 to 15.3 ps (limit 80). The skew is now set by four macros
that the tree clocks early at SS (``u_bank_wkb.u_sram2`` at 228.2 ps) and
the phase unit's registers at the south edge (292.9 ps). Sign-off's own
clock skew reads 50.5 ps.

Macro clock arrival at SS, before and after:

=======================  ========  ========  ===============
macro                    R07       R08       R08 lead at FF
=======================  ========  ========  ===============
``u_bank_eig.u_sram0``   300.6     252.1     2.3
``u_bank_eig.u_sram1``   299.5     251.3     3.9
``u_bank_eig.u_sram2``   298.0     251.2     8.5
``u_bank_eig.u_sram3``   298.3     251.1     8.5
``u_bank_wka.u_sram0``   309.7     253.6     4.8
``u_bank_wka.u_sram1``   305.6     261.9     -0.8
``u_bank_wka.u_sram2``   320.8     256.7     1.3
``u_bank_wka.u_sram3``   320.6     262.2     5.0
``u_bank_tgt.u_sram0``   314.2     261.7     5.7
``u_bank_tgt.u_sram1``   314.4     259.8     7.7
``u_bank_tgt.u_sram2``   307.1     261.9     4.3
``u_bank_tgt.u_sram3``   307.2     265.5     5.1
``u_bank_wkb.u_sram0``   317.1     253.4     0.2
``u_bank_wkb.u_sram1``   310.6     240.0     4.2
``u_bank_wkb.u_sram2``   346.6     228.2     6.5
``u_bank_wkb.u_sram3``   346.8     230.4     4.2
``u_bank_hgt.u_sram0``   304.2     234.2     5.0
``u_bank_hgt.u_sram1``   304.3     234.3     4.9
``u_bank_hgt.u_sram2``   320.3     277.5     -20.2
``u_bank_hgt.u_sram3``   320.8     277.9     -20.6
=======================  ========  ========  ===============

Hold buffers of the ECO
-----------------------

The ECO put a series buffer on the clocks of nine macros whose lead
exceeded 9 ps at FF on extracted wires (``u_bank_eig.u_sram0`` and
``sram1``, ``u_bank_tgt.u_sram2`` and ``sram3``, all four of
``u_bank_wka``, ``u_bank_wkb.u_sram1``; ``u_bank_wka.u_sram3`` twice), then
repaired hold with 209 buffers. ``make hold-cells-report``
(``scripts/hold_cells_report.tcl``) follows each to the endpoints it serves:

=========================  =========  ====================================
endpoints                  buffers    where
=========================  =========  ====================================
inputs of delayed macros   83         ``u_bank_wkb.u_sram1`` 51 (``wd_in``),
                                      WKA2 and WKA3 8 each (``addr_in``),
                                      the rest on EIG0/1 and TGT2/3
inputs of other macros     72         HGT2 and HGT3 35 (they lag their
                                      registers by 20 ps at FF), WKB2 and
                                      WKB3 34, the rest 3
register inputs            54         scan and data inputs across the
                                      ingest, transform and bank units
=========================  =========  ====================================

Counted by each buffer's tightest endpoint. So the lead buffers did cause
most of the hold buffers at the delayed macros' inputs, and about 40% of the
ECO's buffers in all. Every served endpoint now has at least 20.5 ps of hold
slack at FF (21.4 ps at a macro input, ``u_bank_wka.u_sram2`` ``addr_in``).
In R07, read on its own database, the 178 buffers went mostly elsewhere: 20 to the five delayed
macros, 65 to other macros (47 of them to WKB2 and WKB3, which lagged their
registers by 17 ps) and 93 to registers; only two endpoints were under the
2 ps margin when that repair began, so most of them padded endpoints that
already met it.

Sign-off
--------

=============  ======  ====================================================
check          result  figure or item
=============  ======  ====================================================
rebuilt        pass    IR feed points and the pin table equal the layout's
design, size   pass    132,686 synthesized cells
structure      pass
bench          pass    solve 84,662 to 95,756 cycles
placement      pass    146,577 cells, 24,750 um2, 52.38% utilization
coverage       pass    99.2% lines, 99.1% branches
grid           pass
crossings      pass    66 crossings
equiv          pass    final netlist against synthesis, scan_en at 0
lvs            pass    metal traced to the cells' pins; macros as LEF pins
macros         pass
electrical     pass    clock slew 36.3 ps
parasitics     pass
slack          pass    42 of 42 items
corners        pass
power          pass    192.0 mW (116.5 mW of it the macros',
                       typical view and 3 mW each)
exceptions     pass    17 exceptions, 291 endpoints
constrained    pass
clocks         pass    clock skew 50.5 ps, port skew 14.0 ps
sdc            pass
gatesim        pass    20 of 20 items
ir             pass    0.44% (3.1 mV)
routing        pass    0 router violations, 1,125,201 um of wire
mutants        pass    29 of 30 and 19 of 20 caught
rtl            pass    7 of 7; 2,076 of 109,156 points rest on 20,000
                       random cycles
drc            pass    0 violations on 218 of 1,088 windows; 161,651
                       markers in rules that stock blocks break too
goals          pass    solve 95,756 of 100,000 cycles; die 103,231 um2
=============  ======  ====================================================

=======  ======  ==========  =========
mode     corner  setup WNS   hold WNS
=======  ======  ==========  =========
func     SS      +40.5 ps    +30.5 ps
func     TT      +236.1 ps   +17.0 ps
func     FF      +315.8 ps   +8.3 ps
shift    SS      +735.1 ps   +30.5 ps
shift    TT      +825.1 ps   +17.0 ps
shift    FF      +874.9 ps   +8.3 ps
=======  ======  ==========  =========

The worst setup path at SS runs inside the resampler
(``u_resample.d_t10[1][0]`` to ``e_dxy[1][17]``); the worst hold at FF
inside a shared twiddle unit of the transform engine
(``u_xform.g_shared[1].u_share.a_pre[22]`` to ``mode_inverse``).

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
     MADE hold_cells_report (build/backend/reports/hold_cells_eco.txt)
   Sign-off: SIGNOFF PASS (exit 0; build/signoff/full/report.json)

utilization read 51.7% at placement, hold cells 323.1 of 24,750.2 um2
(1.31%), SLVT 0.8%, and the scan flush passed through all nine chains
(35,430 flops).

rtl and its list of moved registers
-----------------------------------

rtl passed with the whole resampler and the WKA queue's macro select under
``[[retimed]]``. The synthesized netlist keeps the resampler's registers
under their RTL names (``side_dl[2][0][5]`` and ``d_dl[0][5]`` both exist,
and ``d_dl``'s next state is the same multiplexer of ``d_dl`` and
``side_dl[2]`` as in the RTL). Two narrower lists were tried in runs of rtl
alone on the R07 layout (``--only rtl``, about 40 minutes each):

======================================================  =======================
``[[retimed]]`` registers                               result
======================================================  =======================
``d_dl``, ``d_fx``, ``d_fy``, WKA ``queue_macro``       fail
the same and every ``side_*``                           fail: 660 registers of
                                                        the resampler and 8
                                                        WKA macro inputs differ
``u_resample.*``, WKA ``queue_macro*`` (R08)            pass, 2,076 of 109,156
                                                        points on random cycles
======================================================  =======================

So the wide list stays, with that reason in the configuration. The
equivalence check of the placed netlist against the RTL (``make
equivalence``, in CI) proves the resampler.

Not checked or open
-------------------

* DRC ran on 218 of the die's 1,088 windows, drawn by sign-off.
* Paths through the SRAM macros are timed on their typical-only views.
* The record check was not judged: this run wrote ``runs/signoff.csv``.
* Two mutants survive and change nothing at the ports (README, section Open
  items and known weaknesses).
