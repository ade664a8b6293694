R20: release 1.2 timed at 909 ps, and synthesis at 909 ps
=========================================================

Two runs at commit ``9952d98`` set the plan of the 1.1 GHz grade (the
specification, section 1.1 GHz grade: plan, which gives the full tables).

``make grade-probe``, with ``PROBE_DIR`` set to the ``eco/backend`` folder
of R18's build, timed release 1.2's final database with the grade's
functional constraints (``clk`` at 909 ps) on its own SS parasitics. R18 and
R19 built the same layout.

.. code-block:: text

   setup_wns_ps -69.9
   setup_tns_ps -13767.3
   from_macros 465.7 at u_bank_tgt.u_sram0.g_own_register.data_q[21]$_DFFE_PP_/D
   to_macros 233.7 at u_bank_wka.u_sram0.u_macro/addr_in[4]
   from_tgt_inputs 48.5 at u_ingest.tgt_ready$_SDFFE_PP1P_/D
   to_tgt_outputs 48.4 at tgt_ready
   from_phs_inputs 31.6 at u_phase.phs_data[63]$_DFFE_PP_/D
   to_phs_outputs 151.6 at phs_first
   failing_endpoints 766
   failing_registers 132 ends 766
   classes clock=35 logic=92 wire=5

Every failing path runs from a register to a register. None starts or ends
at a macro or a port. 92 of the 132 registers are logic-bound, at the end
of datapaths of 15 to 25 gates in LVT and RVT cells, and 35 more lose their
margin because the capture clock comes 15 ps or more before the launch
clock. The other 5 are wire-bound. The worst path, at -69.9 ps, runs from
``u_seq.warp_start`` to the solve timer's count 357 um away, because the
ECO placed the timer at the west end.

``make grade-synth`` synthesized the patched RTL at 909 ps:

==============================  ===========  ===========
figure                          1,000 ps     909 ps
==============================  ===========  ===========
cells                           132,903      133,212
area with the macros, um2       48,294.7     48,369.5
==============================  ===========  ===========

The synthesis tool's own estimate of the layout misses 909 ps by 94 ps, so
synthesis alone does not close the grade.

Decision: the grade is a new layout of the whole patched netlist at 909 ps,
with setup repair allowed to use SLVT cells in the logic cones
(``flow/grade_1g1.tcl``) and every other setting as the part's. The timer's
cells are then placed with the rest of the design, and the wire-bound paths
should go with them.
