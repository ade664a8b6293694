R21: first layout of the 1.1 GHz grade, pins moved
===================================================

``make grade-handoff`` at commit ``9952d98`` built the grade's first layout
in ``build/g1g1``, from the patched RTL through the ECO stage to the final
database and views. It met 909 ps in the flow's own timing after the ECO
stage, which runs on extracted parasitics:

=======================================  ======================
figure                                   R21
=======================================  ======================
setup at SS                              +37.5 ps
hold at FF                               +11.4 ps
SLVT cells (own)                         4.8%
hold cells (own)                         0.76% (187.3 of
                                         24,618.7 um2)
clock skew at SS (own)                   59.8 ps
clock insertion at SS (own)              249.1 to 308.9 ps
cells after layout                       145,597
=======================================  ======================

The floorplan had placed the pins anew from the grade's netlist, as the
part's floorplan does. Against release 1.2, 14 of the 159 signal pins had
moved (``rst_n``, ``tgt_valid``, ``tgt_first`` and ``tgt_ready`` by 2.8 to
4.7 um with their order changed, and ``scan_in[0]`` from y = 37.74 to
2.41 um), so the layout could not drop into the chip in place of 1.2
(design review DR-48). The skew was set by one macro clock 31.5 ps late at
FF after the ECO stage, which corrects only leads over 9 ps (DR-50).

Decision: the grade's floorplan takes every signal pin from a committed
extract of release 1.2's final layout, checks each pin's layer, shape,
place and status, and stops on any difference. The layout was built again
that way (R22).
