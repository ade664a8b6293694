R12: release sign-off of 7e9b24e, failed on the record check alone
=====================================================================

``SIGNOFF_JOBS=6 SIGNOFF_RELEASE=1 make signoff`` in a clean clone of
``7e9b24e``, placed beside the project so that the lock check could run. It
rebuilt the block from the committed files in 8 minutes, ran ``signoff run
signoff/langen_ffs.toml --release`` on that build, and then every own check.

.. code-block:: text

   FAIL  record       15 of 16 items passed, 0 s
   SIGNOFF FAIL langen_ffs (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults
   Own checks: PASS utilization, floorplan_cases, clock_report, hold_cells, slvt_share, scan_flush,
   backend_cases, rtl_units_and_four_state_reset

The record check failed on the wire length:

.. code-block:: text

   wire_length_um: 1.0719e+06, recorded as 1.1252e+06 (within 2.25e+04)

Why the wire length moved
-------------------------

The packed arrays change the netlist's register names and order, so global
placement started from another order and took another path (427 iterations
against R09's 231). It ended 2.3% shorter, and the routed design followed
with fewer repair buffers:

==============================  ============  ============  =======
figure                          R09 (1.0)     R12 (1.1)     change
==============================  ============  ============  =======
global placement HPWL, um       887,762       867,394       -2.3%
detailed placement HPWL, um     984,231       962,190       -2.2%
placed cells after layout       146,577       145,236       -0.9%
standard-cell area, um2         24,750        24,578        -0.7%
routed wire, um                 1,125,201     1,071,900     -4.7%
M4, M6 and M7 wire, um          546,666       500,880       -8.4%
M2, M3 and M5 wire, um          578,534       571,019       -1.3%
vias                            1,507,757     1,484,370     -1.6%
wire capacitance, pF            174.8         165.3         -5.5%
==============================  ============  ============  =======

The long wires on M4, M6 and M7 shrank most, as a shorter placement gives.
Every other recorded figure stayed within 2%: power 192.0 to 191.6 mW, setup
+40.5 to +45.7 ps, hold +8.3 to +9.0 ps. The record is written again by run
R13 on the same layout.

Figures
-------

Sign-off's, against R09 (1.0). R13 built the layout again from ``b22b7dd``, and sign-off gave the
same figures (R13 record).

===================================  ==============  ==============
figure                               R09             R12
===================================  ==============  ==============
setup, func SS                       +40.5 ps        +45.7 ps
setup, func TT / FF                  +236.1 / +315.8 +246.0 / +307.4
setup, shift SS                      +735.1 ps       +725.7 ps
hold, SS / TT / FF (both modes)      +30.5 / +17.0 / +31.8 / +18.9 /
                                     +8.3 ps         +9.0 ps
clock skew (sign-off)                50.5 ps         39.3 ps
clock latency at SS (sign-off)       260.7 ps        267.6 ps
power at TT, sustained workload, e   192.0 mW        191.6 mW
static IR drop, worst rail, e        0.44%           0.42% (2.9 mV)
utilization after layout             52.4%           52.2%
standard cells after layout          146,577         145,236
synthesized cells                    132,686         132,789
DRC violations in the drawn windows  0               0
===================================  ==============  ==============

Own checks, against R09:

===================================  ==============  ==============
figure                               R09             R12
===================================  ==============  ==============
clock insertion, SS / FF             292.9 / 205.8   295.1 / 190.3
clock skew, SS / FF                  64.7 / 44.9     47.1 / 30.3
macro clock lead, FF (limit 12)      8.5 ps          8.8 ps
hold-buffer area                     323.1 um2,      239.5 um2,
                                     1.31%           0.97%
ECO hold buffers                     209             243
SLVT share                           0.8%            0.8%
utilization, placed                  51.7%           51.7%
scan flush                           9 chains,       9 chains,
                                     35,430 flops    35,430 flops
===================================  ==============  ==============

Worst paths. Setup at SS runs in a shared butterfly of the transform engine,
from ``u_xform.g_shared[2].u_share.a_wre[8]`` to ``b_rr_hi[18]`` (+45.7 ps).
Hold at FF runs in the phase unit's skid buffer, from ``u_phase.phs_data[29]``
to ``skid_data[28]`` (+9.0 ps).

The clock report of this build, macro by macro (ps):

.. code-block:: text

   clk SS: 35288 flops, 20 macros, insertion 248.0 to 295.1 (mean 266.3), skew 47.1, tree skew (flops) 41.5
   clk FF: 35288 flops, 20 macros, insertion 160.0 to 190.3 (mean 169.8), skew 30.3, tree skew (flops) 24.6
   ring_clk SS: 148 flops, 0 macros, insertion 64.9 to 67.5 (mean 66.4), skew 2.6, tree skew (flops) 2.6
   ring_clk FF: 148 flops, 0 macros, insertion 38.6 to 41.4 (mean 40.6), skew 2.8, tree skew (flops) 2.8
   macro clock pin                                        SS       FF  lead_SS  lead_FF
   u_bank_eig.u_sram0.u_macro/clk                      295.1    190.3    -32.6    -23.3
   u_bank_eig.u_sram1.u_macro/clk                      294.1    189.2    -31.6    -22.2
   u_bank_eig.u_sram2.u_macro/clk                      250.4    160.5     12.1      6.5
   u_bank_eig.u_sram3.u_macro/clk                      250.4    160.5     11.6      6.1
   u_bank_hgt.u_sram0.u_macro/clk                      271.1    171.0      3.1      3.5
   u_bank_hgt.u_sram1.u_macro/clk                      271.5    171.5      2.7      3.0
   u_bank_hgt.u_sram2.u_macro/clk                      257.5    173.1     16.4      1.2
   u_bank_hgt.u_sram3.u_macro/clk                      258.0    173.7     16.2      0.8
   u_bank_tgt.u_sram0.u_macro/clk                      273.7    172.0     -3.3      1.4
   u_bank_tgt.u_sram1.u_macro/clk                      263.4    164.6      7.0      8.8
   u_bank_tgt.u_sram2.u_macro/clk                      255.0    168.7     15.5      4.7
   u_bank_tgt.u_sram3.u_macro/clk                      257.2    173.0     13.3      0.5
   u_bank_wka.u_sram0.u_macro/clk                      267.2    174.6      2.1     -0.1
   u_bank_wka.u_sram1.u_macro/clk                      266.2    173.6      3.1      1.0
   u_bank_wka.u_sram2.u_macro/clk                      270.7    178.1     -0.9     -3.4
   u_bank_wka.u_sram3.u_macro/clk                      271.3    178.7     -0.9     -3.8
   u_bank_wkb.u_sram0.u_macro/clk                      268.0    166.1      1.5      7.6
   u_bank_wkb.u_sram1.u_macro/clk                      268.4    166.6      1.2      7.3
   u_bank_wkb.u_sram2.u_macro/clk                      267.8    170.1      1.9      3.8
   u_bank_wkb.u_sram3.u_macro/clk                      265.1    166.3      4.6      7.6
   clock report: PASS

EIG0 and EIG1 now lag their registers by 32 ps at SS and 23 ps at FF, where
R09's worst lag was HGT2 and HGT3 by 20 ps at FF. A lagging macro asks for
hold delay at its inputs rather than setup, and the hold repair buffered
them (18 buffers at EIG0).

Views
-----

Read from the build after the run:

==================================  ============  ==========================================
file in ``build/backend/handoff/``  size          what was seen
==================================  ============  ==========================================
``langen_ffs.gds``                  224 MB        macros as empty cells
``langen_ffs.lef``                  52 KB         no M8 or M9 shape
``langen_ffs_SS.lib``, TT, FF       446 to        ``clk`` to ``phs_valid`` at SS: 396 to
                                    453 KB        420 ps at the lightest load of the table
``langen_ffs_SS.spef``, TT, FF      182 MB each   the same total capacitance on all 155,045
                                                  nets; resistance differs in the last digit
                                                  on 100 nets
``langen_ffs.v``                    20.5 MB       final netlist with the scan chains
``langen_ffs.func.sdc``, shift      76 and 82 KB  no ``source`` command and no path to the
                                                  sign-off helper
``langen_ffs.pins.rst``             11 KB         equal to ``doc/pins.rst`` (sign-off rebuilt)
``langen_ffs.clock.txt``            2.4 KB        above
==================================  ============  ==========================================

Timing paths from every input and to every output through the macros' 5,394
pins came out empty (``find_timing_paths`` on the final database with the
functional constraints, a scratch script not kept in the repository).

Not checked or open
-------------------

* The record check failed, as above.
* DRC ran on 218 of the die's 1,088 windows, drawn by sign-off.
* Paths through the SRAM macros are timed on their typical-only views.
* Three mutants survive (design review DR-40 and the README).
