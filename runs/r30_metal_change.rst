R30: the overrun flag in metal on the 1.4 layout
================================================

``make metal-handoff``, ``make metal-checks`` and ``make metal-timing`` in
the working tree at commit ``d109679``, with release 1.4's layout already
built in ``build/s1g1`` (final DEF sha256 ``ffd2ef1e...``, as in R29). The
change list (``flow/overrun_changes.tcl``) found its 1.4 nets from named
registers, took 25 spares and stitched the three flops:

.. code-block:: text

   overrun: stitch err_overrun        spare_f01_sdfh2    chain 5 on clock_tap_net_channel0_north
   overrun: stitch status_err_overrun spare_f01_sdfh3    chain 6 on clock_tap_net_channel0_north
   overrun: stitch snap_err_overrun   spare_f01_sdfh0    chain 8 on clknet_leaf_2_ring_clk
   overrun: 25 spares, 96 pin moves
   metal eco: 96 pins changed on 31 cells, 68 nets touched (25 new)
   metal eco: 443654 cells of the base unchanged after routing
   metal eco: 0 routing violations, 0 antenna violations
   metal eco: run time 16 s

The gate-by-gate list is in the specification, section Overrun flag in
metal. Two earlier versions of the list were laid out in scratch folders
and read by the plan's review: the first placed the set gates 40 um east of
the flag (DR-73) and took the scarce XNOR2 and SLVT NAND2 (DR-72), and the
second put both core flops into chain 5 (DR-80).

Timing through every moved pin, used spare and joined 1.4 driver, with the
back end's own extraction at 909 ps (``flow/overrun_timing.tcl``):

.. code-block:: text

   overrun timing func: 130 pins, worst setup at SS 189.72 ps, worst hold at FF 24.42 ps
   overrun timing shift: 130 pins, worst setup at SS 617.58 ps, worst hold at FF 24.42 ps
   1.4, the same pins: overrun timing func: 130 pins, worst setup at SS 217.22 ps, worst hold at FF 23.02 ps

==================================  ==========  ==========
endpoint or path                    1.4         R30
==================================  ==========  ==========
``err_overrun``'s D (count edge)    new         +267.8 ps
``status_err_overrun``'s D          new         +246.8 ps
``snap_err_overrun``'s D            new         +617.6 ps
1.4 path with least slack that      +217.2 ps   +189.7 ps
gained a load (``cur_cycles[2]``)
least hold at FF                    +23.0 ps    +24.4 ps
==================================  ==========  ==========

The own checks passed, each bad input failing as it must:

.. code-block:: text

   PASS base: build/s1g1/backend/final.def matches release 1.4 (R29), sha256 ffd2ef1e...
   FAIL base: build/m1g1/base_case.def has sha256 0c73e502..., release 1.4 (R29) had ffd2ef1e...
   PASS scan_chains: 9 chains, 35517 flops, lengths 4419 4419 4419 4419 4419 4420 4420 4420 162
   PASS scan_balance: core chains 4419 4419 4419 4419 4419 4420 4420 4420
   PASS clock flops: 35523 on clk and ring_clk, 1.4's 35520 and 3 used spare flops
   scan flush: chain 8 holds 162 flops
   scan flush: the chains hold 35517 flops, the netlist 35518     (the count's bad input)
   FAIL changes: spare_f01_nand20 A is on spare_f01_hi0, a tie net, and the record puts it on _096423_

``make metal-image`` drew ``runs/langen_ffs_1g1_eco2.png`` from this
layout. Not run here: the sign-off command, which R31 ran on the same
layout.
