Integration notes
=================

``langen_ffs`` is one flat block for the ASAP7 kit, and the chip carries three
of them, one per color. Each is placed as a 4:1 strip between the display
pipeline (north) and the modulator driver (south). The block routes its own
signals and grid on M1 to M7, and the chip's M8 and M9 grid and wires run over
it. This page gives what chip integration needs to place, feed, clock and time
the block. The port protocols are in the Langen-FFS interface.

Release 1.6
-----------

Release 1.6 is release 1.5 with the ring's configuration handshake and the
clock gates' forcing taken from late resets, built from three of its spare
cells by a metal-only change (the Langen-FFS specification, section Reset
assertion in metal). Every cell, tap and filler, the outline, the ports and
the pins are 1.5's, so the block drops in where 1.5 stands, and the notes
below hold for it. Only the masks M1 to M7 and V1 to V6 change, as for 1.5:
the base layers, M8, M9, V7 and V8 are 1.5's (sign-off's frozen check,
R35), and on M1 only the landing pads of new V1 vias on cell pins change.
At the ports, a ring reset during a configuration exchange now gives the
core either the whole configuration as it stood before the reset or no copy
(Langen-FFS interface, section Resets), and each reset input must stay low
for at least one period of its own clock.

``make reset-handoff`` writes the views into ``build/m2g1/backend/handoff/``
with 1.5's names. The abstract, pin table and hand-off SDCs equal 1.5's
byte for byte, and the scan chains are 1.5's, since neither new flop is on a
chain (R34's build). The spare table marks 28 used spares. The timing
models have 1.5's pins and arcs. The clock report counts the two new flops,
one on each clock, with 1.5's insertion and skew.

Release 1.5
-----------

Release 1.5 is release 1.4 with status bit 34, ``err_overrun``, built from
25 of its spare cells by a metal-only change (the Langen-FFS specification,
section Overrun flag in metal). Every cell, tap and filler, the outline,
the ports and the pins are 1.4's, so the block drops in where 1.4 stands,
and the notes below hold for it. Only the masks M1 to M7 and V1 to V6
change: the base layers, M8, M9, V7 and V8 are 1.4's (sign-off's frozen
check, R31). On M1 only the landing pads of new V1 vias on cell pins
change.

``make metal-handoff`` writes the views into ``build/m1g1/backend/handoff/``
with 1.4's names. The spare table gains a column ``used`` (25 spares are
used), and ``make metal-checks`` writes the scan chain list
``langen_ffs.scan_chains.txt``, traced from the final netlist, in which
chains 5 and 6 hold 4,420 flops and chain 8 162. A chip-level test program
must take the new chain lengths and chain 8's turned polarity. The
abstract, pin table and hand-off SDCs equal 1.4's byte for byte (R30's
build). The
timing models have 1.4's pins and arcs, with values that move where the
rerouted nets touch a path. The clock report counts the three new flops,
and ``ring_clk``'s insertion is about 1.3 ps later than 1.4's.

Release 1.4
-----------

Release 1.4 is release 1.3 with pools of spare cells in the free sites of
its final layout (the Langen-FFS specification, section Spare cells). Every
1.3 cell, the clock trees, the outline, the ports and the pins are 1.3's, so
the block drops in where 1.3 stands, and 1.3's notes below hold for it.
``make spares-handoff`` writes its views into ``build/s1g1/backend/handoff/``
with 1.3's names, and adds the spare table ``langen_ffs.spares.tsv``. The
netlist, SPEF and GDS hold the spares, whose outputs are open and whose
inputs are on tie cells. The abstract (``langen_ffs.lef``), the pin table
and the hand-off SDCs equal 1.3's byte for byte, and the timing models have
1.3's pins and arcs, with values that differ in the last digits because the
router moved some 1.3 nets beside the pools (builds of R28).

Metal-only changes
~~~~~~~~~~~~~~~~~~

A later logic fix on release 1.4 can be made in the metal and via masks
alone, on the spares. It goes like this:

1. Find the spares next to the logic to change, in the spare table (name,
   master, place, pool and the tie net of each input) or by querying the
   final database for ``spare_*`` cells of the kind needed. Every standard
   cell has a spare gate of each gate-pool kind within 35 um and a spare
   scan flop within 60 um.
2. Write the change as a list of ``{INSTANCE PIN NET}`` entries, each moving
   a pin to a net: a spare's inputs from their tie to the logic's nets, the
   loads that the fix drives onto the spare's output, and unused inputs left
   on the tie of the level they need (every pool has a TIELO and a TIEHI).
   A new register is a spare scan flop whose CLK joins the leaf net that
   clocks its neighbours, with a spare NOR2 or AND-OR gate for the domain's
   synchronous reset. To keep scan, its SE joins the nearest scan-enable net
   and it is stitched into a chain of its clock between two neighbours (SI
   from one's QN, its QN to the other's SI), which inverts that chain once
   more.
3. Run ``flow/metal_eco.tcl`` on the final database with the list
   (``METAL_ECO_BASE`` and ``METAL_ECO_CHANGES``). It moves the pins,
   removes the wires of every touched net, routes them again and refuses,
   before saving, any cell that is added, removed, moved, flipped or given
   another master, fill and taps included. It runs no placement, fill or
   repair. ``make spares-rehearsal`` runs it on a change that keeps the
   function (run R27).
4. Sign the change off with a configuration whose frozen check starts from
   1.4's final database and keeps ``base_layers``, with the patched RTL for
   equivalence. A fix on a path near its limit must be timed on extracted
   wires, since the new wires can be up to 35 um long at each end.

The masks that change are those of the wires and vias that the touched
nets use: the router works on M2 to M7, so V1 to V6 and M2 to M7, and M1
for the landing pads of the new V1 vias on cell pins (release 1.5's frozen
check counted them as M1 changes). The active, gate, implant and threshold
layers, the contacts and the cells' own shapes stay, since every cell stays
where it is. Release 1.5 went this way (``make metal-handoff``), with its
change list in ``flow/overrun_changes.tcl``.

Release 1.3
-----------

Release 1.3 is release 1.2's design laid out again for a ``clk`` of up to
1.1 GHz (909 ps). The function, the ports and the register ring are 1.2's.
Note that ``solve_time`` counts half the ``clk`` cycles, so at 1.1 GHz one
count is 1.818 ns rather than 2 ns.

What stays as in 1.2:

* The outline, the ports, the pins and their order. Sign-off's frozen check
  compares them with an extract of the 1.2 final layout and found no change
  (runs R23 and R24). The abstract (``langen_ffs.lef``) of the builds that
  R23 and R24 signed off is byte for byte that of R19's build, and the pin
  table that they write equals ``doc/pins.rst``.
* The supply straps and the grid. The block's IR drop is 0.42% (2.94 mV) on
  VSS and 0.43% (3.0 mV) on VDD (run R23, sign-off's figures, estimates as in
  section Estimates), within the block's 1% share.
* The port budgets, which are absolute: 400 ps on the target port, 450 ps on
  the phase port and 5 ns on the ring, counted from the mean clock arrival
  at the block's registers. In the functional mode the wires from
  ``scan_in`` and to ``scan_out`` are bound to 909 ps instead of 1 ns, and
  in both modes so are the wires from the reset pins.

What changes is every view that the new layout makes. ``make grade-handoff``
writes them into ``build/g1g1/backend/handoff/``, with the names of the
table in section Hand-off views and the pin table among them, each made by
the same script as for 1.1:

* The timing models at SS, TT and FF, from the new layout and the grade's
  constraints.
* The SPEF of each corner and the final netlist, since cells and wires are
  new.
* The SDC of each mode, with ``clk`` at 909 ps, the one-period bounds at
  909 ps, and new reference registers for the port delays, which follow the
  new layout's mean clock arrival.
* The clock report and the GDS.

The block's power on the sustained workload rises from 191.6 to 204.2 mW at
TT (runs R19 and R23, an estimate as in section Estimates).

The new clock tree is built as 1.2's, with new arrivals. The report of the
grade's layout (run R22, the layout that R23 signed off):

============  ======  ==============  ========  =====================
clock         corner  insertion, ps   mean, ps  macro clock pins, ps
============  ======  ==============  ========  =====================
``clk``       SS      223.6 to 265.5  245.7     223.6 to 238.3
``clk``       FF      148.1 to 175.9  157.3     148.4 to 153.6
``ring_clk``  SS      65.1 to 67.3    66.3
``ring_clk``  FF      39.0 to 41.6    40.6
============  ======  ==============  ========  =====================

The mean insertion of ``clk``, from which the port budgets count, is 20.7 ps
shorter at SS and 12.5 ps shorter at FF than in 1.2 (266.4 and 169.8 ps). A
chip balanced to 1.2 clocks the registers at the block's ports that much
later than 1.3's mean arrival, and by section Clocks the SS difference comes
out of the 400 ps and 450 ps outside the block. A chip that takes 1.3
should give those registers about 246 ps of latency at SS and 157 ps at FF.
Note that the worst hold path at FF in 1.3 is a target port input
(``tgt_data[6]`` to ``u_ingest.beat[6]``, +7.7 ps in run R23), so a chip
clock that comes earlier than the mean arrival has 7.7 ps at that port
before the chip must add hold delay. ``ring_clk``'s mean fell by 1.8 ps at SS
and 1.0 ps at FF, small against its 5 ns budget.

Release 1.2
-----------

Release 1.2 changes one thing that the chip sees: bits 15:0 of the ring's
status word, zero in 1.1, carry ``solve_time``, half the solve time of the
last output frame (Langen-FFS interface, sections Register ring and Solve
time). Firmware that reads the status word of a 1.1 block reads zero
there. The change is an ECO on the 1.1 layout:

* The outline, the ports, the pins and their order are those of 1.1. Sign-off's
  frozen check against the 1.1 final database found none changed (run R18),
  so ``doc/pins.rst`` holds for 1.2 and no pin table is written.
* ``make eco-handoff`` writes the 1.2 views into
  ``build/eco/backend/handoff/``, with the names and contents of the table
  in section Hand-off views but for the pin table, each made by the same script as for 1.1 (the
  timing models one corner a session).
* The supply straps are those of 1.1; the block's IR drop is 0.42% on VSS
  and 0.33% on VDD (run R18, sign-off's figures), estimates as in section
  Estimates.
* The clock tree is 1.1's, with the ECO's 84 new registers on its leaf
  nets. The report of run R18:

  ============  ======  ==============  ========  =====================
  clock         corner  insertion, ps   mean, ps  macro clock pins, ps
  ============  ======  ==============  ========  =====================
  ``clk``       SS      248.0 to 295.5  266.4     250.6 to 295.5
  ``clk``       FF      160.0 to 190.5  169.8     160.6 to 190.5
  ``ring_clk``  SS      65.5 to 70.4    68.1
  ``ring_clk``  FF      38.9 to 43.3    41.6
  ============  ======  ==============  ========  =====================

  The mean insertion of ``clk``, which the port budgets count from, moved by
  0.1 ps at SS and not at FF, so a chip balanced to 1.1 needs no change.
  ``ring_clk``'s mean grew by 1.7 ps at SS and 1.0 ps at FF, small against
  its 5 ns budget.

The rest of these notes gives 1.1's figures, which hold for 1.2 and 1.3
except where their sections say otherwise.

Outline and pins
----------------

The die is 639.36 x 161.46 um, with the origin at its lower left corner. The
core is 637.2 x 159.3 um inside a 1.08 um margin. The outline was fixed at RTL
freeze (Langen-FFS specification, section Floorplan) and does not follow later
layouts.

Signal pins are 0.024 um wide and 0.084 um deep, one every 0.096 um. The
target port, ``clk`` and ``rst_n`` are on M5 on the north edge, the phase port
on M5 on the south edge, and the ring port, ``ring_clk``, ``rst_ring_n`` and
the scan pins on M4 on the west edge. ``clk`` is at the middle of the north
edge. The table below is generated from the final layout by
``scripts/pin_table.py``, and sign-off found it equal to the layout of run
R14, the sign-off of release 1.1. ``make views`` writes it again as
``build/backend/handoff/langen_ffs.pins.rst``, and ``doc/pins.rst`` is its
committed copy. The pin positions are set by the floorplan script, so a new
layout keeps them unless the floorplan changes.

.. image:: ../runs/langen_ffs_floorplan.png
   :alt: floorplan of langen_ffs: twenty macros in one row, ten channels and the island
   :width: 700

.. include:: pins.rst

Supply and IR drop
------------------

The supply pins ``VDD`` and ``VSS`` are the block's M7 straps, listed in the
table above. They run the height of the core, 0.544 um wide, with the straps of
each net 10.8 um apart and the two nets alternating 5.4 um apart. Below them
the grid has M5 and M6 straps over the whole core, which also join the macros'
M4 supply pins, and M1 and M2 rails (Langen-FFS specification, section Power
grid).

The chip feeds the straps from its M8 grid, with a via stack wherever an M8
strap crosses an M7 strap of its own net. For the block's IR analysis we
assume chip M8 straps of each net every 10.8 um, VDD and VSS alternating
5.4 um apart, with the first VDD strap 2.7 um above the core's lower edge.
``flow/power_sources.py`` writes those crossings from the final DEF as the
sign-off feed points (``signoff/langen_ffs.power.toml``).

The requirement allows 3% of the supply per rail, 21 mV of the 0.7 V at
which sign-off takes the drop, and the chip's drop down to the crossings adds
to the block's own. The specification (section Power grid) splits it, and the
chip can design its grid to the chip's share:

==========================================  ============  ==========================
share                                       allocation    measured (run R14)
==========================================  ============  ==========================
block, from the M8 crossings to the cells   1% (7 mV)     0.42% (2.94 mV) on VSS,
                                                          0.33% (2.32 mV) on VDD
chip, from its supply to every M8 crossing  2% (14 mV)    not measured by the block
==========================================  ============  ==========================

The block's figure counts each macro's typical-view power and 3 mW on top of
it, an estimate, with the simulated cell power. A chip M8 grid coarser than
the one assumed feeds fewer crossings and raises the block's own drop, so the
block must then be analysed again with the real crossings as its feed points.

Clocks
------

``clk`` (1.0 GHz) enters at the middle of the north edge. A trunk runs east and
west along the north band with a tap over each macro channel and a local tree
in the island, and each macro clock pin hangs on the tree through a buffer of
its own (Langen-FFS specification, section Clocking). ``ring_clk`` (100 MHz)
has its own small tree from the west edge. The two clocks are asynchronous.

The clock report (``build/backend/handoff/langen_ffs.clock.txt``, written by
``make handoff``) gives, at SS and FF, for each clock the number of flops and
macros, the insertion from the clock pin to every flop and macro clock pin
(least, greatest and mean), the skew over both and the tree skew over the
flops alone. It then lists the arrival at each of the twenty macro clock pins
and its lead over the registers that launch into it, and ends with a PASS or
FAIL line against the targets. Arrivals are taken midway between early and
late. The figures below are from run R14, the sign-off of release 1.1.

============  ======  ==============  ========  =====================
clock         corner  insertion, ps   mean, ps  macro clock pins, ps
============  ======  ==============  ========  =====================
``clk``       SS      248.0 to 295.1  266.3     250.4 to 295.1
``clk``       FF      160.0 to 190.3  169.8     160.5 to 190.3
``ring_clk``  SS      64.9 to 67.5    66.4
``ring_clk``  FF      38.6 to 41.4    40.6
============  ======  ==============  ========  =====================

The macro lines of the report look like this (R14, three of twenty):

.. code-block:: text

   macro clock pin                                        SS       FF  lead_SS  lead_FF
   u_bank_eig.u_sram0.u_macro/clk                      295.1    190.3    -32.6    -23.3
   u_bank_eig.u_sram2.u_macro/clk                      250.4    160.5     12.1      6.5
   u_bank_tgt.u_sram1.u_macro/clk                      263.4    164.6      7.0      8.8

The port budgets count from the mean arrival at the block's registers, not
from its clock pin. A chip register that sends to or receives from the block
must therefore see its clock about one mean insertion later than the block's
``clk`` pin does, 266 ps at SS and 170 ps at FF in R14. Where the chip's
clock to such a register arrives later than that, the difference comes out of
the 400 ps and 450 ps outside the block at SS. Where it arrives earlier, the
chip's data can change before the block's registers have taken the previous
beat, and the difference must be made up as hold delay at FF. The same holds
for ``ring_clk`` against the 5 ns ring budget, where the 64 ps of insertion
is small. The three copies of the block have the same insertion, so one chip
latency serves all three.

Port budgets
------------

The constraints are by mode (``constraints/langen_ffs.func.sdc`` and
``constraints/langen_ffs.shift.sdc``), and sign-off holds them to the limits
in ``signoff/langen_ffs.limits.toml``. A budget is the time taken outside the
block, counted from the mean clock arrival at the block's registers, and the
least is 0 ps everywhere.

================================  ==========  ========================  ================
ports                             clock       func                      shift (10 ns)
================================  ==========  ========================  ================
``tgt_*``, in and out             clk         400 ps                    3 ns
``phs_*``, in and out             clk         450 ps                    3 ns
``ring_sel``, ``ring_in``,        ring_clk    5 ns                      3 ns
``ring_out``
``scan_en``                       clk         held at 0                 held at 1
``scan_in[7:0]``,                 clk         no budget, wires bound    3 ns
``scan_out[7:0]``                             to 1 ns, no hold check
``scan_in[8]``, ``scan_out[8]``   ring_clk    as above                  3 ns
``rst_n``, ``rst_ring_n``         none        wires to the reset        as in func
                                              synchronizers bound to
                                              1 ns, no hold check
================================  ==========  ========================  ================

In shift both clocks run at 10 ns. The inputs are assumed to be driven by
``BUFx2_ASAP7_75t_R`` (the clocks by ``BUFx4_ASAP7_75t_R``), and every output
sees 5 fF.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain, and either can be driven from any domain.
Each must stay low for at least one period of its own clock. Seen at the
ports, a reset of one domain alone does the following (Langen-FFS
interface, section Resets):

================  ===============================  ====================================
reset alone       while it is low                  after it rises
================  ===============================  ====================================
``rst_n``         ``tgt_ready``, ``phs_valid``     The core leaves reset on the second
                  and ``phs_first`` fall at once   ``clk`` edge, and a transfer in the
                  and stay low, so no beat moves   first cycle after ``rst_n`` rises is
                  on either port. ``phs_data`` is  not taken. The frame, solve and
                  not reset, and can take one or   output that were running are
                  two new values on the first      abandoned, and the next output frame
                  edges of the reset. The ring     starts with ``phs_first``. The
                  keeps its configuration and      eigenvalue grid is no longer valid,
                  goes on taking frames.           so a target frame is dropped (with
                                                   ``err_no_eig``) until an eigenvalue
                                                   frame is loaded again. The exchange
                                                   at the end of the reset shows the
                                                   cleared ``eig_valid``, error flags
                                                   and ``frame_count`` in the ring's
                                                   status word.
``rst_ring_n``    ``ring_out`` falls at once and   The ring registers hold their
                  stays low, and the ring takes    defaults. The core sees the ring
                  no frame. A frame whose first    leave reset and fetches the defaults
                  beat comes during the reset      in a new exchange, within eleven
                  waits after that beat, with      ``ring_clk`` periods, so the next
                  ``tgt_ready`` low, and takes     solve uses them unless the host
                  the defaults once the ring has   writes the ring again.
                  left reset. A running solve and
                  its output finish with the
                  configuration they took.
================  ===============================  ====================================

Hand-off views
--------------

``make handoff`` builds every view from the routed database under
``build/backend/handoff/``. None of them is committed.

========================  =====================  ========================================
file                      make target            contents
========================  =====================  ========================================
``langen_ffs.gds``        ``make gds``           layout, with the kit's cells as
                                                 instances and the macros as empty cells
``langen_ffs.lef``        ``make views``         abstract: pins, supply straps and
                                                 obstructions
``langen_ffs_SS.lib``,    ``make views``         timing models, one corner a session
``langen_ffs_TT.lib``,
``langen_ffs_FF.lib``
``langen_ffs_SS.spef``,   ``make views``         parasitics of the final layout, one
``langen_ffs_TT.spef``,                          file a corner
``langen_ffs_FF.spef``
``langen_ffs.v``          ``make finish``        final netlist, with the scan chains,
                                                 without taps, fill and decap cells
``langen_ffs.pins.rst``   ``make views``         pin table, committed as ``doc/pins.rst``
``langen_ffs.func.sdc``,  ``make handoff-sdc``   constraints of each mode as the routed
``langen_ffs.shift.sdc``                         block resolves them
``langen_ffs.clock.txt``  ``make handoff``       clock report
========================  =====================  ========================================

Each timing model is written by ``flow/views.tcl`` in a session that has only
its own corner's libraries loaded, because with several corners loaded the
fast model takes the slow clock-to-output and hides hold misses at the chip.
The session reads the functional constraints without ``set_driving_cell``,
which the model would otherwise count into every arc, and leaves ``scan_en``
free, so that one model holds both the functional and the shift arcs. The
session first checks that every cell of the layout has a view at its corner,
so a change of Vt flavor cannot leave cells untimed. The models' setup and
hold checks at the inputs include the block's 5% OCV. Their clock-to-output
arcs are the corner's plain delays (in R12, 396 to 420 ps from ``clk`` to
``phs_valid`` at SS at the lightest load of the table), so the chip's own derates apply to
them as to its cells. No path from or to a port passes through a macro: on the
layout of run R12, which is the 1.1 layout, timing paths from every input
and to every output through the macros' 5,394 pins came out empty.

The kit has one set of extraction rules, so the three SPEF files hold the same
parasitics (in R12, the same total capacitance on all 155,045 nets, with the
resistance differing in the last digit on 100 nets), and are named by corner so
that each is read with its own corner. The hand-off SDCs are written by
``flow/handoff_sdc.tcl`` as sign-off reads the modes, with ``scan_en`` held by
case analysis. The port delays name a register clock pin whose arrival, on
extracted wires, is nearest the mean at both SS and FF (``-reference_pin``).
They time the block alone or flat with its netlist and SPEF, and the names
inside the block do not exist at the chip's level when it uses the models.

The project's own constraints do not stand alone.
``constraints/langen_ffs.func.sdc`` and ``constraints/langen_ffs.shift.sdc``
begin by sourcing the SDC procedures that the sign-off command installs,
from their installed path (``source /opt/signoff/sdc.tcl``). That file
provides ``at_mean_arrival``, which every port delay uses to name the
register clock pin nearest the mean clock arrival. The 1.1 GHz grade's
``constraints/langen_ffs_1g1.func.sdc`` and
``constraints/langen_ffs_1g1.shift.sdc`` set the period and source the
part's files by their path in the checkout. Reading any of them therefore
needs the sign-off command installed. The hand-off SDCs are different.
``flow/handoff_sdc.tcl`` reads the mode's constraints on the routed
database and writes them out again, with every object and value in place
(the chosen reference pins, the period and the one-period bounds), so they
hold plain SDC commands with no procedure or variable. They stand alone,
and they are the ones to give to the chip's timing.

The abstract keeps the pins of the router's abstract and replaces its
obstructions, which covered the whole die on every layer in use, the pins
included, and also listed the implant layers. ``flow/views.tcl`` writes them
again so that each layer reads as follows:

============  ========================================================================
layer         in the abstract
============  ========================================================================
M1 to M3, M6  obstructed over the whole die
M4            obstructed except an opening around each of the 24 west-edge pins
M5            obstructed except openings around the 136 north and south pins
M7            obstructed except an opening around each supply strap (the ``VDD`` and
              ``VSS`` pins, 59 straps each)
M8, M9        free for the chip
============  ========================================================================

Each opening is the pin shape grown by 0.072 um, the layer's spacing to wide
metal, so that a chip wire or via ending on the pin keeps its spacing to the
obstruction. Openings around neighbouring pins of a bus merge. The script
stops if any wire of another net lies in an opening, where the chip could not
see it. No via layer is listed, because with M1 to M7 closed no via below V7
can be used, and V7 lands on the straps. The implant layers are left out, so
the abstract does not change with the cells' Vt flavors.

The SRAM macro ``fakeram_256x128`` has no layout in the kit, so it stays a
black box in the GDS, an empty cell of that name in each of the twenty places.
The chip must merge the memory's own layout into those cells.

Estimates
---------

The macro has a typical view only. The block's own setup and hold slack on
paths into and out of the macros, at SS and at FF, rests on that view, with
10% of derate in place of the corner's own figures, and is an estimate. The
50 ps of hold that every macro input needs, which sets the macro clock lead
and the hold buffers, comes from the same view. The IR drop and the chip's
share of it rest on the macros' estimated power (their typical view and 3 mW
each). The models' arcs and the clock insertion do not rest on either, apart
from the macros' clock pin loads.

Repository
----------

The repository holds the design, its checks and its documents. Every view
is built from it, and none is committed.

Besides the hand-off targets above and the sign-off targets, the Makefile
has ``make synth``, ``place``, ``cts``, ``route``, ``finish``, ``handoff``,
``clock-report``, ``hold-cells-report``, ``eco-src``, ``eco-handoff``,
``eco-units`` and ``eco-image``. The 1.1 GHz grade's targets are in
``flow/grade.mk``: ``grade-synth``, ``grade-place``, ``grade-handoff``,
``grade-checks`` (its own checks), ``grade-probe`` (its constraints on a
finished layout, or another period with ``PROBE_PERIOD``),
``grade-die-pins``, ``grade-check-sdc``, ``grade-check-limits`` and
``grade-image``. Release 1.4's spare pools are in ``flow/spares.mk``
(``spares-handoff``), release 1.5's change in ``flow/metal.mk``
(``overrun-synth``, ``metal-handoff``, ``metal-checks``, ``metal-timing``,
``metal-image``) and release 1.6's in ``flow/reset_metal.mk``
(``reset-synth``, ``reset-handoff``, ``reset-checks``, ``reset-timing``,
``reset-cones``, ``reset-image``).

=====================  ======================================================
``doc/``               specification, interface, design review, integration
                       notes, release notes
``eco/``               the patches of releases 1.2, 1.5 and 1.6 and their
                       make rules
``model/``             bit-exact reference model and its tests
``rtl/``               SystemVerilog, one module per file
``tb/``                top-level testbench and the SRAM simulation model
``tests/``             unit benches, the case generator and its cases
``constraints/``       one SDC per mode, and the 1.1 GHz grade's, which set
                       the core clock's period and source them
``flow/``              layout scripts, one per stage, their settings, and
                       the 1.1 GHz grade's settings and make rules
``scripts/``           the project's own checks
``tools/``             everything that names the team's tools
``signoff/``           sign-off configurations and limits of each release,
                       and release 1.2's die and pins, which the grade's
                       floorplan and frozen check start from
``runs/``              table of runs and a record of each that decided something
=====================  ======================================================
