Integration notes
=================

``langen_ffs`` is one flat block for the ASAP7 kit, placed between the display
pipeline (north) and the modulator driver (south). This page gives what chip
integration needs to place it, feed it and time it. The port protocols are in
``doc/interface.rst``.

Outline and pins
----------------

The block is a 4:1 strip. Its core is sized by the flow at 52% utilization
from the standard-cell area, so the outline follows the netlist. For the
design as it stands (run R04) the core is 637.2 x 159.3 um inside a 1.08 um
margin, so the die is 639.36 x 161.46 um.

=========  ==========================================================
edge       pins
=========  ==========================================================
north      ``clk`` at the middle; ``rst_n``, ``tgt_*`` within 30 um of
           the middle
south      ``phs_*`` within 30 um of the middle
west       ``ring_clk``, ``rst_ring_n``, ``ring_sel``, ``ring_in``,
           ``ring_out``, ``scan_en``, ``scan_in[8:0]``,
           ``scan_out[8:0]``
=========  ==========================================================

Signal pins are on M4 and M5. Signals route on M1 to M7 inside the block. The chip may route over the block on M8
and M9 only.

Power
-----

The block's supply pins are its M7 straps, 0.544 um wide every 10.8 um, VDD
and VSS alternating. Below them the grid has M5 and M6 straps over the whole
core, which also cross the macros' M4 supply pins, and M1/M2 rails.

The chip's M8 and M9 grid feeds the M7 straps where they cross. For the IR
analysis we assume chip M8 straps of each net every 10.8 um (VDD and VSS
alternating 5.4 um apart), the first VDD strap 2.7 um above the core's lower
edge, and a feed point wherever an M8 strap crosses an M7 strap of its own
net. ``flow/power_sources.py`` writes those points for sign-off. A coarser
chip grid raises the block's drop, and the requirement's 3% per rail is then
shared between the chip grid and the block.

Each macro is counted at 3 mW, an estimate, on top of the simulated cell
power.

Clocks and resets
-----------------

``clk`` (1.0 GHz) enters at the middle of the north edge. A trunk runs east
and west along the north band with a tap over each macro channel and a local
tree in the island. ``ring_clk`` (100 MHz) has its own small tree from the
west edge. The two clocks are asynchronous. Both resets are asynchronous
inputs that reach only their own reset synchronizer, and can be driven from
any domain.

Each macro clock pin hangs on the register tree through a buffer of its
own, placed and sized for a lead of about 6 ps over the registers that
launch into the macro. Routing adds lead, so the ECO stage measures it again
on extracted wires and puts a second buffer in series on each macro that
still leads by more than 9 ps at FF (five macros in R07).

The clock report (``build/backend/handoff/langen_ffs.clock.txt``, written by
``scripts/clock_report.tcl``) gives the arrival at each of the twenty macro
clock pins at SS and FF, and the insertion and skew over all flops and
macros.

Timing budgets
--------------

The SDCs in ``constraints/`` count port delays from the mean clock arrival
at the block's registers. The block takes 400 ps outside it on the target
port and 450 ps on the phase port, in both directions, and 5 ns on the ring
ports against ``ring_clk``. In scan shift every port has 3 ns against the
10 ns shift clocks. Inputs are assumed to be driven by ``BUFx2_ASAP7_75t_R``
(clocks by ``BUFx4_ASAP7_75t_R``), and every output sees 5 fF.

Hand-off views
--------------

``make handoff`` writes them under ``build/backend/handoff/``:

========================  ================================================
file                      contents
========================  ================================================
``langen_ffs.gds``        layout, kit cells as instances, macros as
                          black boxes
``langen_ffs.lef``        abstract
``langen_ffs_SS.lib``,    timing models, one corner per session
``langen_ffs_FF.lib``
``langen_ffs.v``          final netlist
``langen_ffs.spef``       parasitics of the final layout
``langen_ffs.func.sdc``,  constraints by mode
``langen_ffs.shift.sdc``
``langen_ffs.clock.txt``  clock report, macro clock pins at SS and FF
========================  ================================================

The timing models are written from an SDC without ``set_driving_cell``, so
the clock port's driver is not counted into every arc. The SRAM macros have a
typical-only timing view, so every figure that rests on them is an estimate.
