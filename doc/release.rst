Langen-FFS release 1.1
======================

Release 1.1 is the block ``langen_ffs`` as commit ``6436a80``, with this note.
It is signed off: ``SIGNOFF_RELEASE=1 make signoff`` from a clean checkout
of that commit (run R14) ran ``signoff run signoff/langen_ffs.toml
--release`` on the rebuilt block and then every own check, all passing:

.. code-block:: text

   SIGNOFF PASS langen_ffs: 30 passed; not applicable: frozen, antenna, levels, faults
   Sign-off: SIGNOFF PASS (exit 0; build/signoff/full/report.json)

Commits after ``6436a80`` that touch the flow leave the 1.1 layout as it
is, and each says so in its message.

What changed since 1.0
----------------------

Release 1.0 is commit ``16bc7be`` (release note below). Since then:

* The resampler's lane and stage arrays are packed arrays. The registers,
  widths, resets and enables are those of 1.0, and ``make rtl-proof`` proves
  ``ffs_resample`` equal to the 1.0 RTL register by register (run R11). No
  other RTL file changed.
* The sign-off configuration lists no moved registers. Release 1.0 listed
  the whole resampler and the WKA queue's macro select, which synthesis had
  not moved, because sign-off's rtl check misread the resampler's
  two-dimensional unpacked arrays. With the packed arrays every register is
  paired, and rtl passes with no entry (R11). The registers that rtl judged
  only by random runs because of the entry fell from 1,260 to 0.
* The route stage finds a wire that reaches its pin through a neighbouring
  pin's opening in the abstract and routes that net again (R11).
* The new netlist order gave global placement another start. The routed
  wire is 4.7% shorter and the layout has 1,341 fewer cells (R12), and the
  sign-off record was written again from the 1.1 layout (R13).
* ``tgt_valid``, ``tgt_first``, ``tgt_ready`` and ``rst_n`` moved by up to
  4.5 um along the north edge and the scan pins by up to 0.5 um along the
  west edge, within the regions the floorplan gives them. The ordered buses
  kept their places. ``doc/pins.rst`` is the 1.1 pin table.
* Documents name each release by its commit and its release note, give the
  IR budget as the specification splits it, and name the run behind each
  figure.

Views
-----

``make handoff`` builds the same views as for 1.0. Their sizes, read from
the build of R12, which is the layout of 1.1:

==================================  ============  ======================================
file in ``build/backend/handoff/``  size          contents
==================================  ============  ======================================
``langen_ffs.gds``                  224 MB        layout, macros as empty cells
``langen_ffs.lef``                  52 KB         abstract, M8 and M9 free
``langen_ffs_SS.lib``, TT, FF       446 to        timing models, one corner a session
                                    453 KB
``langen_ffs_SS.spef``, TT, FF      182 MB each   parasitics, one file a corner
``langen_ffs.v``                    20.5 MB       final netlist with the scan chains
``langen_ffs.func.sdc``, shift      76 and 82 KB  constraints as the routed block
                                                  resolves them
``langen_ffs.pins.rst``             11 KB         pin table, ``doc/pins.rst``
``langen_ffs.clock.txt``            2.4 KB        clock report
==================================  ============  ======================================

Main figures
------------

Sign-off's figures unless marked "own", with 1.0's for comparison. Figures
marked "e" are estimates (section Estimates of release 1.0, which still
holds).

==========================================  ================  ================  ================
figure                                      limit             1.0 (R09)         1.1 (R14)
==========================================  ================  ================  ================
setup at SS, func                           0 ps              +40.5 ps          +45.7 ps
hold at FF, func and shift                  0 ps              +8.3 ps           +9.0 ps
clock insertion at SS (own)                 350 ps            292.9 ps          295.1 ps
clock skew at SS (own)                      80 ps             64.7 ps           47.1 ps
macro clock lead at FF (own)                12 ps             8.5 ps            8.8 ps
static IR drop per rail                     3%                0.44% (3.1 mV),   0.42% (2.9 mV),
                                                              e                 e
power on the sustained workload             none              192.0 mW at TT,   191.6 mW at TT,
                                                              e                 e
hold buffers (own)                          10% of cell area  1.31%             0.97%
SLVT cells (own)                            28%               0.8%              0.8%
standard cells after layout                 none              146,577           145,236
utilization after layout                    52%, which sized  52.4%             52.2%
                                            the outline
die                                         103,232 um2       103,231 um2       103,231 um2
solve time                                  100,000 cycles    95,756 cycles     95,756 cycles
==========================================  ================  ================  ================

Equivalence of the layout with the RTL
--------------------------------------

rtl proves 33,353 of 35,436 registers' next states and all 2,780 macro
inputs. 2,083 of 109,156 compare points rest on 64 runs of 20,000 random
cycles. They are undecided arithmetic, not moved registers:

=========================================  =========  =========
unit                                       1.0 (R09)  1.1 (R11)
=========================================  =========  =========
transform engine, shared butterflies       912        912
transform engine, rotators                 374        370
transform engine, tails                    99         101
warp                                       270        269
resampler                                  144        144
phase                                      112        112
ingest                                     85         94
divider                                    80         81
total                                      2,076      2,083
=========================================  =========  =========

Known limits
------------

The limits of release 1.0 hold, except the moved-register list, which is
gone. In short:

* The macros stay empty cells in the GDS, and the block's DRC and LVS saw
  them as their abstract only.
* DRC ran on 218 of the die's 1,088 windows of 10 um, drawn by sign-off.
* Paths into and out of the macros, the macro power and the IR drop rest on
  the macro's typical-only view and an estimated 3 mW a macro.
* Utilization after layout is 52.2%, over the 52% at which the outline was
  sized. The own check holds the placed design to 52% (51.7%).
* EIG0 and EIG1 lag their registers by 32 ps at SS and 23 ps at FF. The hold
  repair buffers their inputs.
* Three mutants of sign-off's draw survive: the two of release 1.0, and one
  that reloads ``u_seq.mean`` outside a solve's start, which no port can
  show (design review DR-40).
* The whole top was not proved RTL against RTL. Only ``ffs_resample``
  changed, and it was.
* The source constraints need the sign-off command's SDC helper installed.
  The hand-off SDCs stand alone.
* The block's height comes from the planned size, and the chip must grant it.

Langen-FFS release 1.0
======================

Release 1.0 is the block ``langen_ffs`` as commit ``16bc7be``, with this
note. It is signed off: ``make signoff`` from a clean checkout of that
commit (run R09) ended ``SIGNOFF PASS`` with every own check passing, and
``signoff run signoff/langen_ffs.toml --release`` on the same build (run R10)
ended the same way:

.. code-block:: text

   SIGNOFF PASS langen_ffs: 30 passed; not applicable: frozen, antenna, levels, faults

Both runs are recorded in ``runs/``.

The RTL is the freeze of commit ``1e27ffc``. The commits up to ``0f8f2de``
change only documents and run records, and build the same layout and views.

What the release holds
----------------------

The repository holds the RTL, the reference model and testbenches, the
constraints of both modes, the synthesis, scan, floorplan, power grid,
placement, clock tree, routing and ECO scripts, the sign-off configuration
and the documents. None of the views is committed. ``make handoff`` builds
them from the committed files in about 8 minutes, and ``make
signoff`` builds and judges them: the GDS with the macros as empty cells,
the abstract LEF, Liberty models and SPEF at SS, TT and FF, the final netlist
with the scan chains, the SDC of each mode, the pin table and the clock
report. The R09 record gives no file sizes.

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
  listed as moved registers, so rtl judges their 1,260 registers by random
  runs alone. Apart from that, 2,076 of 109,156 compare points rest on
  20,000 random cycles. They are undecided arithmetic across the datapath,
  by unit in the table of release 1.1, not the cost of the list. The equivalence check of the placed netlist against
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
