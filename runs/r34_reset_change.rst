R34: the late resets in metal on the 1.5 layout
===============================================

``make reset-handoff``, ``make reset-checks`` and ``make reset-timing`` in
the working tree before commit ``98e31a4``, with release 1.5's layout copied
from R33's clean build (final DEF sha256 ``735ada4c...``). The change list
(``flow/reset_changes.tcl``) walked both synchronizers' reset trees and
took three spares:

.. code-block:: text

   reset change: 8 forcing pins of 6 clock gates
   reset change: use spare_rcore_dffasr0 for gate_force, clock clock_tap_net_island_north
   reset change: use spare_rring_dffasr0 for u_ring.handshake_rst_n, clock clknet_leaf_0_ring_clk
   reset change: 16 handshake reset pins
   reset change: use spare_g06_mux20 for u_ring.ack_d, 22.3 um from the acknowledge
   reset change: 3 spares, 35 pin moves
   metal eco: 35 pins changed on 24 cells, 15 nets touched (3 new)
   metal eco: 443654 cells of the base unchanged after routing
   metal eco: 0 routing violations, 0 antenna violations

A first version of the change took the two flops alone (30 pin moves). It
laid out and passed its own checks, and the plan's reading then found that
``handshake_rst`` may miss the assertion edge and let a capture on the next
edge load a mixed copy (DR-81). The acknowledge's AO22 was added, and the
RTL patch with it, before any whole sign-off run. A dry run of the list
before that moved the ingest gate's OR4 pin and would have left its two
inverters driving nothing, so the list moves each branch of the copy tree
that feeds clock gates alone at its root.

Timing through every moved pin, used spare and 1.5 driver that a pin left
or joined, with the back end's own extraction at 909 ps
(``flow/overrun_timing.tcl``):

.. code-block:: text

   overrun timing func: 43 pins, worst setup at SS 136.32 ps, worst hold at FF 22.55 ps
   overrun timing shift: 43 pins, worst setup at SS 6682.14 ps, worst hold at FF 22.55 ps
   1.5, the same pins: overrun timing func: 43 pins, worst setup at SS 127.07 ps, worst hold at FF 39.91 ps

==========================================  ==========  ==========
path                                        1.5         R34
==========================================  ==========  ==========
forcing into ``u_cg_xform``'s gate (ch. 1)  +246.0 ps   +136.3 ps
port gates (``phs_first``)                  +127.1 ps   +141.1 ps
least hold at FF                            +39.9 ps    +22.6 ps
==========================================  ==========  ==========

The least hold is the ring reset's QN into ``handshake_rst`` on the same
leaf. The own checks passed, each bad input failing as it must, and the
reset-cone check passed on 1.6's final netlist and failed on 1.5's:

.. code-block:: text

   PASS base: build/m1g1/backend/final.def matches release 1.5 (R33), sha256 735ada4c...
   Error: metal_eco.tcl, 40 reset change: _143867_/B1 takes the copy low in reset, not the forcing term
   PASS clock flops: 35525 on clk and ring_clk, 1.5's 35523 and 2 used spare flops
   PASS changes: 131 pins on 28 used spares and 27 other cells, each on its recorded net, ...
   PASS reset cones: 1296 registers and macros with a reset's assertion in their cone, 1296 cleared by it ...
   FAIL reset cone: u_ring.copy_steps[*]$_DFFE_PP_ (4) is not cleared by rst_ring_n, whose assertion reaches its data logic

``make reset-image`` drew ``runs/langen_ffs_1g1_eco3.png`` from this layout.
The abstract, pin table and hand-off SDCs equal 1.5's byte for byte.
