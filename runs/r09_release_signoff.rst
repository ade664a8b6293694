R09 Sign-off of release 1.0 from a clean checkout
=================================================

Layout and sign-off of commit ``16bc7be`` (release 1.0, RTL of the freeze
``1e27ffc``), run as ``SIGNOFF_JOBS=6 make signoff`` in a fresh clone beside
the project's folder, with ``build/`` linked to an empty folder. It took
74 minutes: 8 from synthesis to the hand-off files, 62 of ``signoff run``
and 4 of own checks. Since R08 only documents changed, and this run did not
write the record, so sign-off's record check judged it against R08's figures
in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS langen_ffs: 30 passed; not applicable: frozen, antenna, levels, faults

Two checks that R08 could not judge passed here. lock found the locked
limits unchanged, because this clone stood where the locked copy is in
reach. record passed 16 of 16 figures, each equal to R08's (setup slack
40.525 ps, hold slack 8.341 ps, 24,750 um2 of cells, 192.02 mW).

Layout and sign-off figures
---------------------------

The layout came out the same as R08's: 146,577 cells, 24,750 um2, 1,125,201
um of wire and the same clock report to the tenth of a picosecond.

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

Worst paths, as sign-off gives them:

.. code-block:: text

   setup/func/SS   0.040525 ns, u_resample.d_t10[1][0]$_DFFE_PP_/QN to u_resample.e_dxy[1][17]$_DFFE_PP_/D
   hold/func/FF    0.008341 ns, u_xform.g_shared[1].u_share.a_pre[22]$_DFF_P_/QN to u_xform.g_shared[1].u_share.mode_inverse$_DFF_P_/SI
   output_setup/func/SS  0.22154 ns, u_rst_core.rst_out_n$_DFF_PN0_/QN to tgt_ready
   output_hold/func/FF   0.066101 ns, u_phase.phs_data[12]$_DFFE_PP_/QN to phs_data[12]

=============  ======  ====================================================
check          result  figure or item
=============  ======  ====================================================
lock           pass    limits equal to the locked copy
rebuilt        pass    IR feed points and the pin table equal the layout's
size           pass    132,686 synthesized cells
bench          pass    solve 84,662 to 95,756 cycles
coverage       pass    99.2% lines, 99.1% branches
mutants        pass    29 of 30 and 19 of 20 caught
rtl            pass    2,076 of 109,156 points rest on 20,000 random cycles
placement      pass    146,577 cells, 52.38% utilization
power          pass    192.0 mW at TT on the workload, 116.5 mW of it in the
                       macros (their typical view and 3 mW each)
ir             pass    0.44% (3.1 mV) on VSS, 0.37% (2.57 mV) on VDD
clocks         pass    clock skew 50.5 ps, port skew 14.0 ps, clock slew
                       36.3 ps at TT
electrical     pass    13 of 13 items
routing        pass    0 router violations
drc            pass    0 violations on 218 of 1,088 windows; 161,651
                       markers in 12 rules that stock blocks break too
lvs            pass    macros taken as their LEF pins
goals          pass    solve 95,756 of 100,000 cycles; die 103,231 um2
record         pass    16 of 16 figures equal to R08's
=============  ======  ====================================================

Own checks
----------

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

The floorplan check read 51.7% at placement (24,383 um2 of cells), hold
cells were 323.1 of 24,750.2 um2 (1.31%), SLVT 0.8% (1,107 cells), and the
scan flush passed through all nine chains (35,430 flops).

Clock report
------------

The start of the hand-off clock report (``make handoff``):

.. code-block:: text

   clk SS: 35288 flops, 20 macros, insertion 228.2 to 292.9 (mean 259.7), skew 64.7, tree skew (flops) 50.6
   clk FF: 35288 flops, 20 macros, insertion 160.9 to 205.8 (mean 171.1), skew 44.9, tree skew (flops) 44.9
   ring_clk SS: 148 flops, 0 macros, insertion 63.1 to 65.3 (mean 64.3), skew 2.2, tree skew (flops) 2.2
   ring_clk FF: 148 flops, 0 macros, insertion 39.0 to 40.8 (mean 40.1), skew 1.9, tree skew (flops) 1.9

   macro clock pin                                        SS       FF  lead_SS  lead_FF
   u_bank_eig.u_sram0.u_macro/clk                      252.1    174.8      4.6      2.3
   u_bank_hgt.u_sram3.u_macro/clk                      277.9    196.9    -21.8    -20.6
   u_bank_wkb.u_sram2.u_macro/clk                      228.2    165.2     30.9      6.5
   ...
   macro lead SS: -21.8 to 30.9 ps
   macro lead FF: -20.6 to 8.5 ps

   clock report: PASS

Checked by hand on this layout
------------------------------

Timing paths from every input and to every output through the macros'
5,400 pins came out empty (``report_checks`` on the final database with the
functional constraints), so no port's timing depends on the macros' view.
The cell area of each floorplan region was summed from the final database
for the specification's section Floorplan.

Not checked or open
-------------------

* DRC ran on 218 of the die's 1,088 windows, drawn by sign-off.
* Paths through the SRAM macros are timed on their typical-only views.
* Two mutants survive: ``u_xform.result_valid`` stuck at 1 in the P5 start
  condition, and ``u_bank_tgt.left_valid[0]`` inverted in the TGT bank's
  write queue (README, section Open items and known weaknesses).
