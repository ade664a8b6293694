R25: releases 1.1 and 1.2 rebuilt after the grade's changes
============================================================

The 1.1 GHz grade changed files that releases 1.1 and 1.2 also read: the
part's constraints now take the core clock's period as a parameter (1,000
ps unless a grade sets it), ``flow/config.tcl`` gained the grade's
variables and the hook that sources a grade's settings, the floorplan can
take its pins from a DEF, setup repair runs through ``repair_setup``, and
the views stage splices a grade's sourced constraints. With no grade set,
none of these changes what the flow does. R25 checked that.

What ran
--------

In a clean clone of ``8861757`` with an empty build folder: ``make
handoff``, then ``make eco-handoff`` (the 1.1 block to its final database
and views, then release 1.2's ECO on it), at the flow's fixed eight
threads, beside the R24 sign-off run. Both ended with exit 0. The results
were compared with R19's build (a clean clone of ``d727f80``, before the
changes) by SHA-256:

==========================================================  ==========================
file                                                        R25 against R19
==========================================================  ==========================
1.1 final DEF (``build/backend/final.def``)                 identical
1.2 final DEF (``build/eco/backend/final.def``)             identical
1.2 final netlist (``eco/backend/handoff/langen_ffs.v``)    identical
1.1 abstract (``backend/handoff/langen_ffs.lef``)           identical
1.2 SS Liberty model (``langen_ffs_SS.lib``)                identical
1.2 ECO report (``eco/backend/reports/eco1.txt``)           identical, its comment
                                                            lines left out of the
                                                            comparison
==========================================================  ==========================

What it decided
---------------

Releases 1.1 and 1.2 rebuild as before: the same layouts, netlist and
views, so R14's and R19's sign-off figures stand for them. R25 ran no
sign-off command.
