R01 First synthesis at full size
================================

Commit ``1a41d96`` (RTL), synthesis script of ``84bebb5``. Slow corner, LVT
and RVT cells, registers kept as written.

The whole design synthesized to 127,767 cells, 32,249 of them registers, and
19,626 um2 of standard cells. The plan estimated about 48,000 cells and 6,500
to 8,000 um2 after layout, so the design is 2.7 times the planned count.
Almost all of the excess is in the transform engine:

==================  ==========  =========
part                cells       registers
==================  ==========  =========
``u_xform``         76,175      22,266
``u_warp``          12,029      1,847
``u_resample``      8,379       1,066
``u_phase``         4,298       718
rest                about 27k   about 6,350
==================  ==========  =========

Inside the transform engine the four shared twiddle multipliers take 18.6k
cells, the two rotators 7.6k, the butterflies 12.6k, the feedback delays 9.6k
and the P5 x-order buffers 8.7k. The arithmetic of the specification (24-bit
components, rounding after every radix-2 stage, two points a cycle) puts a
floor near 45,000 cells under any pipelined FFT of this kind.

``LANES`` stays at 2. At four lanes the transform engine, which is the bulk,
would double and take the count further from 48,000, and the cycle budget
needs at least two. Four lanes were not synthesized: the transform engine and
the resampler's conflict logic are written for two.

The cell count against the plan is an open item (``signoff/pending``). The
next cut would be to bounce P5's outputs through WKA instead of the x-order
buffers (about 8,700 cells), or narrower internal components, which changes
the specification's arithmetic.
