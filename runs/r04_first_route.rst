R04 First clock tree and route: rails into the macros
=====================================================

Back end of ``eea523f`` on the placement of ``05da332`` (141,073 cells, WNS
-30.3 ps at placement).

The clock tree met setup and hold at the placement estimate (SS setup
+20.4 ps, SS hold +31.1 ps, FF hold +10.0 ps), with 3,798 hold cells (1.26%
of the standard-cell area), but its insertion missed the target:

============================  ===========  ===========  =======
                              SS           FF           target
============================  ===========  ===========  =======
clk insertion                 326-393 ps   194-265 ps   350 ps
clk skew, flops and macros    66.9 ps      71.2 ps      80 ps
tree skew, flops only         56 ps        48 ps        57 ps
macro lead                                 -50.7 to     12 ps
                                           +16.2 ps
ring_clk insertion            371-374 ps                350 ps
============================  ===========  ===========  =======

Global routing had no overflow, and setup after repair was +36.5 ps at SS.
Detailed routing left 7,305 violations: 6,873 M1 and M2 shorts and 222 M4
spacing markers, all at the macros' edges.

Cause: the rows were cut flush with the pin-facing macro edges, and the macro
width (16.72 um) is off the 0.054 um site grid, so every M1 and M2 rail ran
about 2 nm into the macro obstruction, some 620 shorts per macro. Back-to-back
macros stood 0.020 um apart, which breaks M4 spacing between their edges.
The ring's registers were spread over most of the strip (x from 1.5 to
525 um), which made ``ring_clk``'s insertion long.

Fix, in R05: rows stop 1.08 um short of every macro edge, back-to-back
macros stand 0.54 um apart, and the ring's cells are placed in a region at
the west end of the north band, beside their pins. The channels and the
island still fit (the review's 10 um channel floor is far from binding at
this cell area).
