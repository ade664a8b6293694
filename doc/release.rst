Langen-FFS release 1.0
======================

Release 1.0 is the block ``langen_ffs`` as commit ``16bc7be``, tagged
``v1.0``. It is signed off: ``make signoff`` from a clean checkout of that
commit (run R09) ended ``SIGNOFF PASS`` with every own check passing, and
``signoff run signoff/langen_ffs.toml --release`` on the same build (run R10)
ended the same way:

.. code-block:: text

   SIGNOFF PASS langen_ffs: 30 passed; not applicable: frozen, antenna, levels, faults

Both runs are recorded in ``runs/``.

The RTL is the freeze of commit ``1e27ffc``. Every commit after the tag
changes only documents and run records, so a checkout of ``v1.0`` or of a
later commit builds the same layout and views.

What the release holds
----------------------

The repository holds the RTL, the reference model and testbenches, the
constraints of both modes, the synthesis, scan, floorplan, power grid,
placement, clock tree, routing and ECO scripts, the sign-off configuration
and the documents. None of the views is committed. ``make handoff`` builds
them from the committed files in about 8 minutes, and ``make
signoff`` builds and judges them. In R09 they were:

========================================  =========  ===============================
file under ``build/backend/handoff/``     size       contents
========================================  =========  ===============================
``langen_ffs.gds``                        227 MB     layout, macros as empty cells
``langen_ffs.lef``                        52 KB      abstract, M8 and M9 free
``langen_ffs_SS.lib``, ``_TT``, ``_FF``   439 to     timing models, one corner a
                                          447 KB     session
``langen_ffs_SS.spef``, ``_TT``, ``_FF``  188 MB     parasitics, one file a corner
                                          each
``langen_ffs.v``                          20.5 MB    final netlist with the scan
                                                     chains
``langen_ffs.func.sdc``,                  68 and     constraints as the routed block
``langen_ffs.shift.sdc``                  74 KB      resolves them
``langen_ffs.pins.rst``                   11 KB      pin table (committed copy in the
                                                     integration notes)
``langen_ffs.clock.txt``                  2.4 KB     clock report
========================================  =========  ===============================

The Langen-FFS integration notes describe each view, how it is made, the
outline and pins, the supply straps, the clock arrival to balance and the
port budgets.

Main figures
------------

From run R09, sign-off's figures unless marked "own". Figures marked "e"
are estimates (section Estimates).

==========================================  ================  ====================
figure                                      limit             R09
==========================================  ================  ====================
setup at SS, func                           0 ps              +40.5 ps
hold at FF, func and shift                  0 ps              +8.3 ps
clock insertion at SS (own)                 350 ps            292.9 ps
clock skew at SS (own)                      80 ps             64.7 ps
macro clock lead at FF (own)                12 ps             8.5 ps
static IR drop per rail                     3%                0.44% (3.1 mV), e
power on the sustained workload             none              192.0 mW at TT, e
hold buffers (own)                          10% of cell area  1.31%
SLVT cells (own)                            28%               0.8%
standard cells after layout                 none              146,577
die                                         103,232 um2       103,231 um2
solve time                                  100,000 cycles    95,756 cycles
==========================================  ================  ====================

Estimates
---------

The SRAM macro has a typical view only, so setup and hold on paths into and
out of the macros, the macro clock lead and the 50 ps of hold that each macro
input gets rest on that view, with 10% of derate in place of the corner's own
figures. The power and the IR drop count each macro's typical-view power and 3 mW on
top, an estimate (116.5 of the 192.0 mW in R09), and the chip's share of the
IR limit rests on the same figures.

Known limits
------------

* The macros stay empty cells in the GDS. The chip must merge the memory's
  own layout into them, and the block's DRC and LVS saw the macros as their
  abstract only.
* DRC ran on 218 of the die's 1,088 windows of 10 um, drawn by sign-off.
* The equivalence of the layout with the RTL rests partly on random
  simulation. The whole resampler and the WKA queue's macro select are
  listed as moved registers, and 2,076 of 109,156 compare points rest on
  20,000 random cycles. The equivalence check of the placed netlist against
  the RTL proves the resampler.
* Utilization is 51.7% at placement and 52.4% after layout, over the 52% at
  which the outline was sized.
* The margin on clock skew is 15.3 ps at SS. Four east-side macros are
  clocked early at SS, and HGT2 and HGT3 lag their registers by 20 ps at FF.
* Two mutants of sign-off's draw survive. Both sit in redundant logic that
  the RTL freeze keeps, and neither changes anything at the ports.
* The source constraints read sign-off's SDC helper (``/opt/signoff``), so
  they need the sign-off command installed. The hand-off SDCs are resolved
  and stand alone.
* The block's height, 161.46 um, comes from the corrected planned size, not
  from the neighbours in the chip's floorplan, which must grant it.
