R15: first layouts of the solve-time ECO, and a sign-off run that stopped
==========================================================================

``make eco-handoff`` on the 1.1 final database of R13's build, with the
patches of ``eco/`` (commit ``9f79571`` holds the scripts as they ran in the
second layout). The ECO is release 1.2's change and is not signed off.

Patch netlist
-------------

The patched copy's synthesis was compared with the 1.1 netlist
(``flow/eco_cones.py``):

.. code-block:: text

   eco_cones: 84 registers added, 16 endpoints of 1.1 cells rewired, 348 logic cells, 58 nets of the layout used again, none removed

The 16 rewired endpoints are the D pins of ``u_ring.shift[15:0]``, which load
the status word's bits 15:0.

First layout and sign-off
-------------------------

The first layout appended all 68 new ``clk`` registers to the chain whose
end lay nearest (chain 3) and named the new scan-out buffer after its own
output net. ``signoff run signoff/langen_ffs_eco1.toml --record`` on it
gave, before it was stopped:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 96 s
           fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[3], scan_out[8]
   PASS  frozen       6 of 6 items passed, 466 s
           note: placement: frozen.except allows 19 changes
   PASS  equiv        6 of 6 items passed, 555 s
   PASS  bench        16 of 16 items passed, 235 s
   PASS  coverage     3 of 3 items passed, 441 s

The edit had disconnected each chain's port from its 1.1 net and driven the
port through a new net, so the written netlist kept the old net under the
port's name, with its old driver, and assigned the new net to the port as
well. The own scan check also failed on balance (core chains 4,410 to
4,479, where the 1.1 chains differ by one).

Both were fixed in ``flow/eco1_edit.tcl``: the port keeps its net, which the
new buffer drives, and the old chain end moves to a new net. The new
registers of each clock are shared among that clock's chains so that the
chains stay balanced, each chain taking the registers nearest its end.

Second layout
-------------

=============================  ============  ============  ==========
figure (flow's own, report     1.1           ECO           goal
``eco1.txt``)
=============================  ============  ============  ==========
setup, func SS                 +37.3 ps      +21.1 ps
setup, shift SS                +711.2 ps     +671.5 ps
hold, func FF                  +9.8 ps       +9.8 ps
hold, func SS                  +33.4 ps      +33.4 ps
utilization                    52.21%        52.28%
cells added                                  613           700
cells removed                                17            20
cells resized                                23            40
cells moved                                  2             5
nets rerouted                                232           300
hold buffers added                           71
=============================  ============  ============  ==========

The goals were written after the first layout's figures (605 added, 17
removed, 23 resized, 2 moved, 228 rerouted) were known, from the patch
netlist's 432 cells and some 40% for scan, clock and repair.

``signoff run signoff/langen_ffs_eco1.toml --record -j 5`` on the second
layout was stopped after 41 minutes, before rtl, power, IR, DRC, routing,
gatesim and mutants had ended, to leave the machine's memory to the 1.1
release run. Every check that had ended passed:

.. code-block:: text

   PASS  structure    6 of 6 items passed, 110 s
   PASS  placement    4 of 4 items passed, 134 s
   PASS  bench        16 of 16 items passed, 229 s
   PASS  coverage     3 of 3 items passed, 530 s
   PASS  frozen       6 of 6 items passed, 563 s
           note: placement: frozen.except allows 19 changes
   PASS  equiv        6 of 6 items passed, 594 s
   PASS  lvs          7 of 7 items passed, 1085 s
   PASS  electrical   13 of 13 items passed, 1859 s
   PASS  slack        42 of 42 items passed, 1879 s

From its timing reports, setup at SS in func is +30.4 ps, from
``u_seq.warp_start`` to ``u_seq.u_solve_timer.cur_cycles[9]``, and hold is
+9.0 ps at FF and +31.8 ps at SS, as in 1.1. The run wrote no record and no
verdict.

Own checks on the second layout:

.. code-block:: text

   PASS scan_chains: 9 chains, 35514 flops, lengths 4419 4420 4419 4419 4419 4419 4419 4419 161
   PASS scan_balance: core chains 4419 4420 4419 4419 4419 4419 4419 4419
   FAIL utilization: 52.3% placed (cells 24982 um2, macros 28090 um2, core 101506 um2), limit 52.0%
   hold cells: PASS (first layout)
   SLVT share 0.8%: PASS (first layout)

The utilization check reads the routed ECO database, whose cells include
the clock tree and the 1.1 repair's buffers, against the 52% that the
placed 1.1 design is held to. The 1.1 routed design reads 52.2% on
sign-off's count. Whether the ECO is judged on the routed figure or on its
increase over 1.1 is not settled.

The patched copy's model tests (13) and unit benches (``make eco-units``:
20 passed, 0 failed in ``run_top.sh``, the solve-timer unit bench among
them) passed.

Not checked or open
-------------------

* The sign-off run on the second layout was stopped, as above, and the
  first attempt of 1.1's release run, which ran beside the run on the
  first layout, was stopped by the machine running out of memory. No whole
  sign-off of the ECO has run, and the goals were not judged.
* rtl, power, IR, DRC, routing, gatesim and mutants of the ECO were not
  judged.
* The ECO's scan flush and clock report on the second layout were not run
  as own checks (the clock report of ``make eco-handoff`` printed PASS).
* The utilization check fails as above.
* CI does not run the patched copy.
* The ingest's ``store_latency`` assertion is on the gated clock (design
  review DR-44).
