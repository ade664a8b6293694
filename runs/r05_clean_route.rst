R05 Clean route, first whole sign-off
=====================================

Flow of ``f3927cf`` on the RTL of ``d2b15b6`` (the layout of ``05da332``'s
RTL).

Holding the rows 1.08 um off every macro edge and standing back-to-back
macros 0.54 um apart took detailed routing from 7,305 violations to none.
The ring region took ``ring_clk``'s insertion from 374 ps to 80 ps at SS.
The divider-slot paths that placement showed at -135.5 ps were closed by the
repair after the clock tree.

=========================  ================  ================
                           R04               R05
=========================  ================  ================
placement WNS              -30.3 ps          -135.5 ps
route violations           7,305             0
setup WNS, SS (extracted)                    +25.6 ps
hold WNS, SS / FF                            +28.9 / +7.6 ps
clk insertion SS           326-393 ps *      272-332 ps
clk skew SS / FF           66.9 / 71.2 ps *  60.1 / 36.1 ps
ring_clk insertion SS      371-374 ps *      76-80 ps
macro lead FF              -50.7 to 16.2 *   -12.8 to 19.3 ps
hold cells                 1.26%             1.06%
=========================  ================  ================

``*`` placement estimate; the rest with extracted parasitics.

The scan flush passed through all nine chains (8 x 4,390 flops on ``clk``,
145 on ``ring_clk``), the SLVT share is 0%, and the hold cells take 1.06% of
the standard-cell area. Seven macros lead their registers by more than the
plan's 12 ps at FF (up to 19.3 ps); hold at FF still met with +7.6 ps.

The whole sign-off on this layout failed ``crossings``: the reset
synchronizers' first stage fed both the main output and the low-fanout
copy added in R03. Lock, rebuilt, design, size, structure, placement, grid,
equiv, coverage and bench passed. The copy now follows the main output one
edge later (R06); ``tgt_ready`` takes the main reset, since the ingest
accepts beats from the edge on which it releases, which the bench's
core-reset run showed when the copy first released later.
