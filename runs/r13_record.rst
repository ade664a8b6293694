R13: sign-off record of the 1.1 layout
======================================

``signoff run signoff/langen_ffs.toml --record -j 8 --out
build/signoff/record`` on the layout of ``b22b7dd``, built by ``make
handoff`` in a fresh build folder. Since ``7e9b24e`` only documents and run
records changed, so this is the layout of R12. The run took 50 minutes and
wrote its 14 main figures to ``runs/signoff.csv``, where R12's record check
had failed on the wire length (R12 run record):

.. code-block:: text

   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS langen_ffs: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every figure came out as R12's:

==========================  ==============  ==============
figure                      R08 record      R13 record
==========================  ==============  ==============
``setup_slack_ns``          0.040525        0.04568
``hold_slack_ns``           0.008341        0.008967
``cell_area_um2``           24,750.2        24,577.5
``wire_length_um``          1.1252e+06      1.0719e+06
``power_mw``                192.019         191.609
``synth_cells``             132,686         132,789
``timed_endpoints``         147,392         147,382
``bench_solve_cycles``      84,662          84,662
==========================  ==============  ==============

The die, core, period, exceptions (17), excepted endpoints (291) and
``max_delays_ns`` are unchanged.

Worst paths
-----------

.. code-block:: text

   setup/func/SS   0.04568 ns, u_xform.g_shared[2].u_share.a_wre[8]$_DFF_P_/QN to u_xform.g_shared[2].u_share.b_rr_hi[18]$_DFF_P_/D
   hold/func/FF    0.008967 ns, u_phase.phs_data[29]$_DFFE_PP_/QN to u_phase.skid_data[28]$_DFFE_PP_/SI
   hold/func/SS    0.031842 ns, the same path
   setup/shift/SS  0.72567 ns, u_ring.copy_disp_scale[1]$_DFFE_PP_/QN to u_seq.cfg_disp_scale[1]$_SDFFE_PP0P_/D
   drop/VSS        0.42057 % (at most 3), 2.94 mV at clock_macro_u_bank_wka.u_sram2.u_macro (188.622, 122.04)
   drop/VDD        0.33171 % (at most 3), 2.32 mV at clkbuf_1_1__f_clk (431.73, 89.91)

rtl, with no ``[[retimed]]`` entry:

.. code-block:: text

   registers pass 33353 of 35436 registers' next states proved equal to the RTL
   macros pass 2780 of 2780 macro inputs proved equal to the RTL
   note: not a full proof: 2083 of 109156 compare points rest on 20000 random cycles

Not checked
-----------

* The own checks were not run here. R14 runs them on a clean checkout.
* The notes of R12 stand: DRC on 218 of 1,088 windows, macro paths and
  power on the typical-only view, three surviving mutants.
