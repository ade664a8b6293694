Langen-FFS release 1.6
======================

Release 1.6 is release 1.5 with a reset fix made in the metal and via masks
alone. In 1.5 a ring reset that asserted on the edge on which the ring froze
its configuration copy could leave some of the copy's bits old and some new,
and the core could take that copy. The same kind of race stood at the clock
gates, whose enables the core reset forced open straight from its
synchronizer. In 1.6 no register that a reset leaves alone sees that
reset's asynchronous assertion: the ring's handshake and the clock gates'
forcing take the reset one edge late, from a register, and the
acknowledge keeps the ring's own reset too (Langen-FFS specification,
sections Clocks, resets and modes, and Reset assertion in metal). At the
ports nothing changes but the ring reset's case in the Langen-FFS
interface, section Resets: a ring reset during an exchange gives the core
either the whole configuration as it stood before the reset or no copy.
Every cell, tap and filler of 1.5 is where it was, with its master, and the
ports, pins and outline are 1.5's.

Release 1.6 is commit ``fdad120`` with this note. Its flow, settings and
layout are those of commit ``4003149``, and the commit after it adds the
release's figures in ``runs/signoff.csv`` and run records.

Release 1.6 is signed off. ``SIGNOFF_RELEASE=1 SIGNOFF_JOBS=8 make signoff``
on a clean clone of ``fdad120``, with an empty build folder, passed all
thirteen own checks and ended as follows (run R36, 71 minutes on 15 cores):

.. code-block:: text

   SIGNOFF PASS langen_ffs_1g1_eco3: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The record check passed on all 16 figures against R35's, and the clean
build rebuilt 1.3's, 1.4's and 1.5's final DEFs with their release runs'
digests and 1.6's final DEF byte for byte as R34 laid it out.

``make signoff`` rebuilds release 1.3's layout in ``build/g1g1``, 1.4's in
``build/s1g1`` and 1.5's in ``build/m1g1``, and the own check
``m2g1_base_as_released`` compares their final DEFs with R24's, R29's and
R33's (sha256 ``afef7529...``, ``ffd2ef1e...`` and ``735ada4c...``). It then
synthesizes the patched copy (``make reset-synth``), applies the change
list to 1.5's final database (``make reset-handoff``), writes the hand-off
views, runs ``signoff run signoff/langen_ffs_1g1_eco3.toml`` and then every
own check, thirteen of them.

The change
----------

The RTL change (``eco/reset/rtl.patch``, on 1.5's patched RTL) adds two
registers. ``u_ring.handshake_rst`` is the ring reset one edge late: it
clears the acknowledge and the status snapshot and holds off ``capture``,
so the copy's load enable holds flops alone. The acknowledge keeps the
ring's reset as well. ``gate_rst_n`` is ``core_rst_n`` one edge late, and
the six clock gates' forcing takes it in place of the synchronizer's copy
output. The model and the bench are 1.5's.

The metal change is 35 pin moves on 24 cells, the three spares and 21 cells
of 1.5, with 15 nets touched, three of them new (``flow/reset_changes.tcl``,
R34). The spares used:

========  =========================================  =====================================
pool      spare                                      for
========  =========================================  =====================================
rcore     DFFASRHQNx1 ``spare_rcore_dffasr0``        ``gate_rst_n``, on the core
                                                     synchronizer's clock net
rring     DFFASRHQNx1 ``spare_rring_dffasr0``        ``handshake_rst``, on the ring
                                                     synchronizer's clock net
g06       AO22x1 ``spare_g06_mux20``                 the acknowledge's D, an AND2 of 1.5's
                                                     D and the ring reset
========  =========================================  =====================================

The two flops keep SETN and RESETN on their pool's TIEHI and, as the
synchronizers' own flops, are on no scan chain, so the chains and the scan
flush are 1.5's. The moved 1.5 pins are the eight forcing pins of the clock
gates' enable logic, 16 pins of the ring's handshake (the acknowledge's and
capture's AND2, the snapshot's hold terms) and the acknowledge's D. The
spare table marks 28 used spares, 1.5's 25 and these three.

The masks that change
---------------------

The router rerouted the touched nets between M2 and M7, and its vias land
on the cells' M1 pins, as in 1.5. The masks that change are therefore M1 to
M7 and V1 to V6, and the base layers, M8, M9, V7 and V8 stay as 1.5's
(sign-off's frozen check, R35). M1 changes only by the landing pads
of new V1 vias on cell pins.

Figures against 1.5
-------------------

Sign-off's figures (1.5 from R33, 1.6 from R35):

==============================  ===========================  ===========================
figure                          1.5 (R33)                    1.6 (R35)
==============================  ===========================  ===========================
setup func, SS / TT / FF        +31.6 / +189.7 / +238.7 ps   +31.6 / +189.7 / +238.4 ps
setup shift, SS / TT / FF       +624.1 / +720.5 / +771.6 ps  +624.1 / +720.4 / +771.5 ps
hold, both modes, SS / TT / FF  +30.3 / +17.4 / +7.2 ps      +30.3 / +17.4 / +6.9 ps
registers                       35,523                       35,525
cells                           146,310                      146,310
utilization after layout        52.46%                       52.46%
power on the workload, TT       204.2 mW                     204.2 mW
IR drop, VDD / VSS              0.43% / 0.42%                0.43% / 0.42%
wire length                     1,096,900 um                 1,097,070 um
DRC, judged rules               0                            0
==============================  ===========================  ===========================

The worst setup and hold paths are 1.5's. The worst hold, from
``tgt_data[6]`` into ``u_ingest.beat[6]`` at FF, is 0.3 ps tighter. The new
paths have at least +136.3 ps of setup at SS, on the forcing into the
transform's clock gate in channel 1 (1.5: +246.0 ps through the same pin),
and at least +22.6 ps of hold at FF (R34). The own clock report counts the
two new flops, one on each clock, with 1.5's insertion and skew. Hold
buffers stay at 0.64% of the cell area and SLVT at 4.1% of the cells.

The reset-cone check (own check ``m2g1_reset_cones``) passed on 1.6's final
netlist, where 1,296 registers have a reset's assertion in their cone and
each is cleared, and failed on 1.5's (the copy's 37 flops and 30,411
registers behind the clock gates) and on its three bad inputs.

The frozen figures
------------------

The frozen check starts from 1.5's final DEF and keeps ports, pins, pin
order, outline, placement and ``base_layers``, with ``layers`` holding M8,
M9, V7 and V8. Every item read 0 changes (R35). The goals were set from the
plan before the first whole sign-off run:

==============  =====  =====
figure          R35    goal
==============  =====  =====
cells added     0      0
cells removed   0      0
cells moved     0      0
cells resized   0      0
nets rerouted   15     27
==============  =====  =====

The router moved no net beside the 15 that the change touched.

Known limits
------------

* Each reset input must stay low for at least one period of its own clock.
  A shorter core reset that asserts just before a ``clk`` edge can end
  before the clock gates' first forced edge and leave the gated units
  unreset (DR-82); such a pulse can upset the synchronizer itself in every
  release.
* No simulation with cell delays steps a reset across the capture edge.
  The mend rests on the reset-cone check and on the reasoning in the
  specification, section Clocks, resets and modes.
* The reset-cone check stops at every register, so it does not follow a
  late-reset register into the logic that it feeds, and it follows a gated
  clock back through buffers and inverters alone (DR-90).
* ``make signoff-1.5`` and older targets were not run again. Their scripts
  and configurations are unchanged, and R36's clean build rebuilt 1.3's,
  1.4's and 1.5's final DEFs with their release runs' digests.
* The limits of release 1.5 hold as written below.

Langen-FFS release 1.5
======================

Release 1.5 is release 1.4 with a functional change made in the metal and
via masks alone. Status bit 34 becomes ``err_overrun``, which sets when a
counted frame took more than 100,000 cycles from its last target beat to
its last phase beat (Langen-FFS interface, section Solve-time overrun). The
flag and the logic around it are built from 25 of 1.4's spare cells. Every
cell, tap and filler of 1.4 is where it was, with its master, and the
ports, pins and outline are 1.4's. The Langen-FFS specification, section
Overrun flag in metal, gives the plan gate by gate.

Release 1.5 is commit ``1eda806`` with this note. Its flow, settings and
layout are those of commit ``9f9556b``, and the commit after it adds the
release's figures in ``runs/signoff.csv`` and run records.

Release 1.5 is signed off. ``SIGNOFF_RELEASE=1 SIGNOFF_JOBS=8 make signoff``
on a clean clone of ``1eda806``, with an empty build folder, passed all
twelve own checks and ended as follows (run R33, 64 minutes on 15 cores):

.. code-block:: text

   SIGNOFF PASS langen_ffs_1g1_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The record check passed on all 16 figures against R32's, and the clean
build rebuilt 1.3's and 1.4's final DEFs as R24 and R29 left them. Every
check had passed before on the same layout, run by groups (R31).

``make signoff-1.5`` rebuilds release 1.3's layout in ``build/g1g1`` and 1.4's
in ``build/s1g1``, and the own check ``m1g1_base_as_released`` compares
their final DEFs with R24's and R29's (sha256 ``afef7529...`` and
``ffd2ef1e...``). It then synthesizes the patched copy (``make
overrun-synth``), applies the change list to 1.4's final database (``make
metal-handoff``), writes the hand-off views, runs ``signoff run
signoff/langen_ffs_1g1_eco2.toml`` and then every own check.

The change
----------

The RTL change is three registers: the flag in the sequencer, its sent copy
that the status exchange compares and holds, and the ring's copy, which
status bit 34 shows. The patches in ``eco/overrun/`` add them to release
1.2's patched RTL, with the model's flag and the bench's run
``+test=overrun``. The metal change is 96 pin moves on 31 cells, the 25
spares and six 1.4 cells, with 68 nets touched, 25 of them new
(``flow/overrun_changes.tcl``, R30). The spares used, by pool and kind:

=====  ===========================================================  =====
pool   spares used                                                  cells
=====  ===========================================================  =====
f01    three SDFHx1 (the three registers), NAND2x1, NOR2x1          5
g04    AOI22x1, OAI22x1, AO22x1, XOR2x1, two NAND2x1, NOR2x1,       10
       two INVx1, and a NAND2x1 in SLVT
g06    AOI22x1, OAI22x1, two NAND2x1, NOR2x1                        5
g01    AOI22x1, OAI22x1, AO22x1, two NAND2x1                        5
=====  ===========================================================  =====

The flag's and the sent copy's flops join ``clock_tap_net_channel0_north``,
the leaf of the solve timer's flops, and the ring's copy
``clknet_leaf_2_ring_clk``. They are stitched into scan chains 5, 6 and 8,
which grow to 4,420, 4,420 and 162 flops. The hand-off's chain list
(``langen_ffs.scan_chains.txt``) is traced from the final netlist, and the
spare table marks the used spares.

The masks that change
---------------------

The router rerouted the touched nets between M2 and M7, and its vias land
on the cells' M1 pins. The frozen check found no change on M8, M9, V7 or
V8, and ``base_layers`` found every cell, tap and filler in place. The
masks that change are therefore M1 to M7 and V1 to V6, and the base layers
(wells, diffusion, poly and contacts), M8, M9, V7 and V8 stay as 1.4's. M1
changes only by the landing pads of the new V1 vias on cell pins.

Figures against 1.4
-------------------

Sign-off's figures (1.4 from R28, 1.5 from R31):

==============================  ===========================  ===========================
figure                          1.4 (R28)                    1.5 (R31)
==============================  ===========================  ===========================
setup func, SS / TT / FF        +31.6 / +188.3 / +238.5 ps   +31.6 / +189.7 / +238.7 ps
setup shift, SS / TT / FF       +637.5 / +729.4 / +779.5 ps  +624.1 / +720.5 / +771.6 ps
hold, both modes, SS / TT / FF  +30.3 / +16.0 / +7.0 ps      +30.3 / +17.4 / +7.2 ps
clock skew (sign-off)           30.5 ps                      30.5 ps
registers                       35,520                       35,523
cells                           146,310                      146,310
utilization after layout        52.46%                       52.46%
power on the workload, TT       204.2 mW                     204.2 mW
IR drop, VDD / VSS              0.43% / 0.42%                0.43% / 0.42%
wire length                     1,095,929 um                 1,096,900 um
DRC, judged rules               0                            0
==============================  ===========================  ===========================

The worst setup and hold paths of the functional mode are 1.4's. The shift
mode's worst setup is now the new crossing from ``status_err_overrun`` to
the ring's copy, which the 909 ps ``set_max_delay`` between the clocks
bounds. The new paths' own slack is at least +246.8 ps at SS, and the 1.4
paths of the nets that gained a load keep at least +189.7 ps (R30).

The own clock report counts the three used flops: ``clk`` 35,358 flops and
20 macros, insertion 223.6 to 265.5 ps at SS and 148.1 to 175.9 ps at FF,
skew 41.9 and 27.9 ps, as 1.4; ``ring_clk`` 165 flops, insertion 66.3 to
68.6 ps at SS and 39.6 to 42.1 ps at FF (1.4: 65.1 to 67.3 and 39.0 to
41.6), skew 2.3 and 2.5 ps. The ring's leaf, rerouted with its new load,
arrives about 1.3 ps later. Hold buffers stay at 0.64% of the cell area and
SLVT at 4.1% of the cells. The scan flush passed through the 9 chains and
35,517 flops, which count the three stitched spares.

The frozen figures
------------------

The frozen check starts from 1.4's final DEF and keeps ports, pins, pin
order, outline, placement and ``base_layers``, with ``layers`` holding M8,
M9, V7 and V8. Every item read 0 changes (R31). The goals were set from the
plan before the first whole sign-off run:

==============  =====  =====
figure          R31    goal
==============  =====  =====
cells added     0      0
cells removed   0      0
cells moved     0      0
cells resized   0      0
nets rerouted   71     80
==============  =====  =====

The 71 rerouted nets are the 68 that the change touched and three 1.4 nets
that the router moved beside them.

Known limits
------------

* The change takes most spares near the solve timer. The nearest free
  AOI22 and OAI22 are then about 40 um away, beyond the gate radius, and
  pool f01's one XNOR2 and fourth flop are left.
* The mutants that sign-off drew for this release include none of the
  flag's lines. The bench's 13 bad inputs for the flag
  (``tests/units/run_overrun_cases.sh``) stand for them, and taking the
  flag out of the exchange's compare changes nothing that a bench can see,
  since the flag changes only with ``frame_count`` or in a core reset.
* ``+test=overrun`` takes the place of ``+test=rewrite`` among the bench's
  twelve runs, and runs the rewrite checks first.
* The bench does not time an overrunning frame whose count edge falls
  inside a core reset.
* The stage's retry on a pin without access has still never run.
* ``make signoff-1.4``, ``make signoff-1.3``, ``make signoff-1.2`` and ``make
  signoff-1.1`` were not run again. Their scripts, configurations and
  stage rules are unchanged, and R32's clean clone rebuilt 1.3's and 1.4's
  final DEFs as in R24 and R29.
* The limits of release 1.4 hold as written below.

Langen-FFS release 1.4
======================

Release 1.4 is release 1.3 with 123 pools of spare cells in the free sites of
its final layout, so that a later logic fix can be made in the metal and via
masks alone. The design, the ports, the pins, the outline, every 1.3 cell and
the clock trees are 1.3's. The Langen-FFS specification, section Spare
cells, gives the plan, and the integration notes, section Metal-only
changes, how a change uses the spares.

Release 1.4 is commit ``7ad2b84`` with this note. Its flow, settings and
layout are those of commit ``a94e1eb``, and the commits between add
documents, run records and the release's figures in ``runs/signoff.csv``.

Release 1.4 is signed off. ``SIGNOFF_RELEASE=1 SIGNOFF_JOBS=8 make signoff``
was run from a clean clone of ``7ad2b84`` with an empty build folder (run
R29, 77 minutes) and ended:

.. code-block:: text

   SIGNOFF PASS langen_ffs_1g1_spares: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

with all nine own checks passing and ``release`` true in its report. The
record check judged it against R28's figures and passed on all 16 items.
Lock had nothing to compare in the clean clone, and ``signoff lock`` passes
in the working tree. The rebuild gave release 1.3's final DEF of R24 and
1.4's of R28 byte for byte, so the figures below are those of both runs.
CI passed on the same commit (16 passed, 0 failed, 14 minutes 48 seconds).

``make signoff`` rebuilds release 1.3's layout in ``build/g1g1``, whose
final DEF the own check ``s1g1_base_as_released`` compares with R24's (sha256
``afef7529...``). It then plans and adds the pools in ``build/s1g1``, repairs
and finishes the layout by the back end's own rules, writes the hand-off
views, runs ``signoff run signoff/langen_ffs_1g1_spares.toml`` and then
every own check. R28, the first whole run, in the working tree with
``--record``, ended:

.. code-block:: text

   SIGNOFF PASS langen_ffs_1g1_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with all nine own checks passing, and wrote the release's 14 main figures to
``runs/signoff.csv``.

The pool
--------

=====  =====  ======  =================================================  =====
class  pools  radius  cells in each pool                                 um2
=====  =====  ======  =================================================  =====
g      89     35 um   two INVx1, BUFx2, two NAND2x1, NOR2x1, AOI22x1,    110.3
                      OAI22x1, XOR2x1, AO22x1 (LVT), INVx1 and NAND2x1
                      (SLVT), TIELO, TIEHI
f      32     60 um   four SDFHx1 (RVT), INVx2, BUFx4, NAND2x1, NOR2x1,  69.5
                      XNOR2x1 (LVT), BUFx2 (SLVT), two TIELO, TIEHI
r      2      20 um   two DFFASRHQNx1 (RVT), TIELO, TIEHI                1.7
=====  =====  ======  =================================================  =====

That is 1,392 spare cells and 278 tie cells, 181.5 um2. The pool check
(``make spares-check-pool``, R28) found every pool with its mix, all 3,130
spare inputs on ties of their own pool (1,318 of them high, at most 16 to a
tie), no spare output on a net, and these worst distances from a cell to its
nearest spare of each kind:

===================  ===================  ===================  ====================
group                gate, at most 35 um  flop, at most 60 um  reset, at most 20 um
===================  ===================  ===================  ====================
every standard cell  32.0 um              56.5 um
data and ring ports  31.1 um              55.9 um
core reset flops                                               11.1 um
ring reset flops                                               2.1 um
===================  ===================  ===================  ====================

Each unit's own worst distance is at or under the every-cell figure. The
pools add 2.9 uW of leakage at TT (2.694 to 2.697 mW, sign-off's power, R24
and R28), and the whole block's power on the workload stays at 204.2 mW.

The spare flops' clocks are tied, so they are on no tree and the trees are
1.3's. Putting each on the nearest leaf of its clock instead was measured on
the 1.4 layout (R26): 0.5 ps more skew at SS and none at FF, no change in
worst hold or setup, and at most 0.18 mW more at TT. The tied clocks keep
the trees that 1.3 signed off and cost nothing until a spare is used.

Figures against 1.3
-------------------

Sign-off's figures (1.3 from R24, 1.4 from R28):

==============================  ===========================  ===========================
figure                          1.3 (R24)                    1.4 (R28)
==============================  ===========================  ===========================
setup func, SS / TT / FF        +31.6 / +188.7 / +239.3 ps   +31.6 / +188.3 / +238.5 ps
setup shift, SS / TT / FF       +637.5 / +730.0 / +780.0 ps  +637.5 / +729.4 / +779.5 ps
hold, both modes, SS / TT / FF  +30.3 / +16.4 / +7.7 ps      +30.3 / +16.0 / +7.0 ps
clock skew (sign-off)           30.5 ps                      30.5 ps
cells                           144,640                      146,310
cell area                       24,646 um2                   24,827 um2
utilization after layout        52.28%                       52.46%
power on the workload, TT       204.2 mW                     204.2 mW
leakage, TT                     2.694 mW                     2.697 mW
IR drop, VDD / VSS              0.43% / 0.42%                0.43% / 0.42%
wire length                     1,095,022 um                 1,095,929 um
DRC, judged rules               0                            0
==============================  ===========================  ===========================

The worst setup and hold paths are 1.3's. Hold at FF fell by 0.8 ps on the
target port's ``tgt_data[6]``, because the port delay's reference register
changed (design review DR-69). The own checks read 1.3's clock figures
(insertion 223.6 to 265.5 ps at SS and 148.1 to 175.9 ps at FF, skew 41.9
and 27.9 ps, macro lead at FF 1.6 to 7.4 ps), hold buffers at 0.64% of the
cell area, SLVT at 4.1% of the cells with the spares (5,927 of 146,310), and
the placed design with the pools at 51.98% (24,487 um2 of 1.3's placed cells
and 181.5 um2 of pools, with the macros, over the core). The scan flush
passed through the 9 chains and 35,514 flops, which leave out the spares.

The frozen figures
------------------

Sign-off's frozen check starts from 1.3's final DEF and keeps ports, pins,
pin order, outline, placement, logic, netlist and the clock trees, with
``spare_*`` listed as new cells. Every item read 0 changes (R28). The goals
were set from the plan before the first whole run:

==============  ========  =====
figure          R28       goal
==============  ========  =====
cells added     1,670     1,690
cells removed   0         0
cells moved     0         0
cells resized   0         0
nets rerouted   354       544
==============  ========  =====

The 354 rerouted nets are the 278 tie nets and 76 1.3 nets that the router
moved to reach the new pins. The repair stage found nothing to repair, so
no cell beyond the pools was added.

Known limits
------------

* The utilization after layout is 52.46%, over the 52% that sized the
  outline, as in every release. The own check holds 1.3's placed design
  plus the pools to 52%, at 51.98%, which leaves about 24 um2.
* A change that needs several cells of one kind takes the second and later
  ones from the next pools, up to about 60 to 80 um away, and a change on a
  path with under 100 ps of setup slack at SS (1,214 endpoints) must be
  timed on its own path.
* The metal-only stage was rehearsed on a change that keeps the function
  (R27), and its retry on a pin without access has never run.
* ``make signoff-1.3``, ``make signoff-1.2`` and ``make signoff-1.1`` were
  not run again for this release. Their scripts, configurations and stage
  rules are unchanged, and R29 rebuilt 1.3's final DEF as in R24.
* The limits of release 1.3 hold as written below.

Langen-FFS release 1.3
======================

Release 1.3 is the 1.1 GHz speed grade of release 1.2. The design is 1.2's
(``rtl/`` with the ``eco/`` patches) and is unchanged. Only the layout is
new, and it meets ``clk`` at 909 ps (1.1 GHz) at SS, 0.63 V, 100 C, with the
same 5% OCV, 30 ps setup uncertainty and 8 ps hold uncertainty. Every other
target of the specification keeps its absolute figure. The block keeps
release 1.2's outline (639.36 x 161.46 um) and pins, so it drops into the
chip in place of 1.2. The Langen-FFS specification, section 1.1 GHz grade:
plan, gives the plan and its costs.

Release 1.3 is commit ``8861757`` with this note. Its flow, settings and
layout are those of commit ``9fd695c``. The commits between the two add run
records, documents, the grade's picture and its make target, and the
grade's sign-off figures in ``runs/signoff.csv``.

Release 1.3 is signed off. ``SIGNOFF_RELEASE=1 SIGNOFF_JOBS=8 make signoff``
was run from a clean clone of ``8861757`` with an empty build folder (run
R24, started at 03:19 UTC, by the target that is now ``make
signoff-1.3``). It applied the patches to a copy, built the grade's layout
in ``build/g1g1`` to GDS and views, ran ``signoff run
signoff/langen_ffs_1g1.toml --release`` on it, and then ran every own check:

.. code-block:: text

   SIGNOFF PASS langen_ffs_1g1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

   Own checks:
     PASS 1g1_utilization
     PASS 1g1_utilization_case
     PASS 1g1_clock_report
     PASS 1g1_hold_cells
     PASS 1g1_slvt_share
     PASS 1g1_scan_flush
     PASS 1g1_units_and_four_state_reset
   Sign-off: SIGNOFF PASS (exit 0; build/signoff/g1g1/report.json)

The record check judged R24 against the 14 figures that R23 wrote to
``runs/signoff.csv`` from the same layout and passed on all 16 items. Lock
had nothing to compare in the clean clone, and ``signoff lock`` passes in
the working tree. At 8 jobs the whole target took about 75 minutes, and the
sign-off run's last check ended at 3,922 s. The machine also ran a CI run
and the rebuild of releases 1.1 and 1.2 (R25) at the time. Releases 1.1 and
1.2 stay signed off. ``make signoff-1.1`` and ``make signoff-1.2`` sign
them off alone, each with its own scripts and settings.

What the chip sees
------------------

The function, the ports, the pins and the abstract are release 1.2's. The
core clock may run at up to 1.1 GHz. A solve takes about as many cycles as
in 1.2 (84,655 on the sustained workload in R23, against 84,662), so it
takes 77.0 us at 1.1 GHz against 84.7 us at 1.0 GHz. Note that ``solve_time``
counts half the ``clk`` cycles, so one count is 1.818 ns at 1.1 GHz.
The Liberty models, SPEF, netlist, SDCs and power change (section Views,
and the Langen-FFS integration notes, section Release 1.3).

How the grade is made
---------------------

R20 timed release 1.2's final database with ``clk`` at 909 ps. Setup missed
on 766 endpoints, by 69.9 ps at worst, and the failing paths were mostly
logic-bound, with 15 to 25 gates, 600 to 790 ps of cells and little wire. No
path to or from a macro or a port missed. The grade was therefore made in
the implementation, and only the following changed:

* Constraints. The part's constraints (``constraints/langen_ffs.func.sdc``
  and ``.shift.sdc``) take the core clock's period as their one parameter.
  The grade's files set it to 909 ps and source the part's, so the two
  cannot drift apart. The same parameter sets the one-period bounds on the
  scan, reset and crossing wires, which become 909 ps. ``make
  grade-check-sdc`` resolves both pairs on the grade's netlist and holds
  them equal except for the period and those bounds.
* Synthesis at 909 ps (``make grade-synth``).
* SLVT in setup repair. Setup repair after the clock tree, on global routes
  and in the ECO stage may give logic cells the SLVT flavor, because the
  failing paths were made of cells, not wire. Design and hold repair keep
  to LVT and RVT (``flow/grade_1g1.tcl``).
* Pins. The floorplan takes every signal pin from a committed extract of
  release 1.2's final layout (``signoff/langen_ffs_1g2_die_pins.def``, with
  1.2's die, rows, macros and pins, made by ``scripts/die_pins.py``) and
  stops if one comes out otherwise. The grade's first layout (R21) had
  placed the pins anew, as the part's floorplan does, and moved 14 of them
  (design review DR-48). ``make grade-die-pins`` checks the extract against
  1.2's final DEF.
* Design description. The grade has its own (``build/g1g1/design.json``,
  made from the patched copy's) with ``clk`` at 0.909 ns, so that
  sign-off's bench, activity and power run at 1.1 GHz (DR-49).
* Sign-off configuration. ``signoff/langen_ffs_1g1.toml`` reads the limits
  in ``signoff/langen_ffs_1g1.limits.toml``. That file is the locked limits
  file with ``clk``'s ``period_ns`` at 0.909 and nothing else changed,
  which ``make grade-check-limits`` checks. Its ``[frozen]`` table keeps
  the ports, pins, pin order and outline against the extract.

Everything else is the part's: the floorplan, the macro places, the power
grid, the clock tree method and the stage scripts. The grade's layout is
built in ``build/g1g1`` by the same stage scripts (``flow/grade.mk``).

.. image:: ../runs/langen_ffs_1g1_routed.png
   :alt: the routed layout of the 1.1 GHz grade
   :width: 700

Main figures against 1.2
------------------------

Sign-off's figures unless marked "own". 1.2's come from R19. 1.3's come from
R24, the release run, which rebuilt the layout that R22 built and R23 signed
off. Its sign-off figures are those of R23 and its own checks' those of R22
(R24 record, section Figures).
Figures marked "e" rest on the macro's typical-only view or its estimated
3 mW (section Estimates of release 1.0, which still holds).

==========================================  ================  ================  ========================
figure                                      limit             1.2 (R19)         1.3 (R24)
==========================================  ================  ================  ========================
core clock at SS                            per grade         1.0 GHz           1.1 GHz
setup at SS, func                           0 ps              +30.4 ps          +31.6 ps
setup at TT / FF, func                      0 ps              +246.2 /          +188.7 / +239.3 ps
                                                              +307.9 ps
setup at SS, shift (100 MHz)                0 ps              +679.6 ps         +637.5 ps
hold at SS / TT / FF, both modes            0 ps              +31.8 / +18.9 /   +30.3 / +16.4 / +7.7 ps
                                                              +9.0 ps
port budgets: target 400 ps, phase          as stated         sign-off's SDC    sign-off's SDC checks
450 ps, ring 5 ns                                             checks pass       pass
clock insertion at SS / FF (own)            350 ps            295.5 / 190.5 ps  265.5 / 175.9 ps
clock skew at SS / FF (own)                 80 ps             47.5 / 30.5 ps    41.9 / 27.9 ps
clock skew (sign-off)                       80 ps             40.6 ps           30.5 ps
macro clock lead at FF (own)                12 ps             8.9 ps            7.4 ps
hold buffers (own)                          10% of cell area  0.99%             0.64%
SLVT cells (own)                            28%               0.8%              4.0%
utilization, placed (own)                   52%               51.76%, with the  51.8%
                                                              ECO
utilization after layout                    52%, which sized  52.28%            52.28%
                                            the outline
static IR drop per rail, VSS / VDD          3%                0.42% / 0.33%, e  0.42% / 0.43%, e
read latency, memory to consumer            4 cycles          4                 4
solve time, stall run / workload            100,000 cycles    95,756 / 84,662   95,746 / 84,655
die                                         103,232 um2       103,231 um2       103,231 um2
routing layers                              M1 to M7          none above M7     none above M7
DRC and LVS                                 clean             pass              pass
standard cells after layout                 none              145,832           144,640
cell area                                   none              24,652.4 um2      24,646.0 um2
routed wire                                 none              1.0853e6 um       1.0950e6 um
power on the sustained workload, TT         none              191.6 mW, e       204.2 mW, e
leakage                                     none              2.65 mW, e        2.69 mW, e
rtl: compare points on random cycles        none              2,078 of 109,408  2,082 of 109,408
mutants caught, all / control draws         none              29/30, 18/20      29/30, 18/20
==========================================  ================  ================  ========================

The read latency is held by the RTL's assertions in every bench run, and
both releases run the same RTL. The worst setup path at SS runs through the
complex multiply of a shared butterfly (``u_xform.g_shared[2]``, from
``a_wre[9]`` to ``b_rr_hi[14]``), as it did in 1.1, and no longer through
1.2's solve timer. At TT and FF the worst setup path starts at the
``phs_ready`` input. The worst
hold path at TT and FF is a target port input, ``tgt_data[6]`` to
``u_ingest.beat[6]``, +7.7 ps at FF. The R23 record lists the worst path of
every corner and mode.

The solve time figures are a few cycles lower than 1.2's (95,746 against
95,756 and 84,655 against 84,662). The bench applies ``clk`` at 0.91 ns
while ``ring_clk`` stays at 10 ns. The cause of the difference was not
traced. Both stay under the 100,000 cycles of the specification.

Vt flavors
----------

Setup repair used SLVT in the logic cones as planned. The own check on the
grade's layout (R22, rerun in R24 with the same counts):

======  =======  =====  ==============================================
flavor  cells    share  where
======  =======  =====  ==============================================
SLVT    5,717    4.0%   976 clock-tree cells, 4,739 logic cells and
                        the reset synchronizer's 2 flops
LVT     21,314   14.7%
RVT     117,609  81.3%
total   144,640
======  =======  =====  ==============================================

In release 1.2 only the clock tree was SLVT (0.8%), and the layout was 84%
RVT (the specification, section 1.1 GHz grade: plan). The plan expected 2 to
6% SLVT against the 28% allowed. The scan flops stay as the scan swap makes
them, since the flow keeps them out of repair.

Hold buffers
------------

The hold cells come to 1,966 cells and 157.9 of 24,646.0 um2 of cell area,
0.64% (own check, R22 and R24), against 3,064 cells and 0.99% in
release 1.2 (R19) and the 10% allowed. The plan expected faster cells on
short paths to need more padding, and the grade to stay under 2%. The figure
came out lower than 1.2's instead, and the cause was not analysed.

Cells and area
--------------

The layout has 144,640 cells, with 24,646.0 um2 of cell area (R23), against
145,832 cells and 24,652.4 um2 in 1.2 (R19). Synthesis at 909 ps gave
133,192 cells by sign-off's count (R23), against 132,883 at 1,000 ps. The
placed design is at 51.8% (own check, R22 and R24) against the 52% that
sized the outline, which leaves 0.2 point, about 200 um2 or 0.8% of the
cell area (DR-56).
After layout it is at 52.28%, as 1.2 is.

Power
-----

Sign-off's power run took its activity from the sustained workload, which
the bench ran with ``clk`` at 0.91 ns where the grade's description gives
0.909 ns. Figures at TT, R23 against R19:

=================================  ===========  ===========
figure                             1.2 (R19)    1.3 (R23)
=================================  ===========  ===========
total, e                           191.6 mW     204.2 mW
macros, with 3 mW each, e          116.5 mW     121.9 mW
clock network                      16.6 mW      17.7 mW
leakage, e                         2.65 mW      2.69 mW
leakage share of the total         1.4%         1.3%
leakage of the standard cells      0.076 mW     0.116 mW
leakage of the SLVT cells          0.038 mW     0.079 mW
=================================  ===========  ===========

The plan expected 205 to 210 mW and about 2.7 mW of leakage. The macros
leak 2.58 mW in both releases, so the standard cells' share of the leakage
stays small. The standard cells' and the SLVT cells' leakage were summed
from the power check's table of every instance in each run. The IR drop on
VDD rose from 0.33% to 0.43% (3.0 mV), within the block's 1% share
(7 mV).

Shortest period at SS
---------------------

The 1.3 layout was also timed at shorter periods with ``make grade-probe
PROBE_PERIOD=... PROBE_DIR=build/g1g1/backend``, which times the final
database at SS with the part's functional constraints at the given period
and the flow's own extraction. This is timing only. It is not signed off, and
hold, the other corners and every other check were not run at these
periods.

=========  ========  =================
period     WNS       failing endpoints
=========  ========  =================
909 ps     +23.3 ps  0
887 ps     +1.3 ps   0
886 ps     +0.3 ps   0
885 ps     -0.7 ps   1
880 ps     -5.7 ps   5
=========  ========  =================

The shortest period that the layout meets is 886 ps (1.129 GHz). At 885 ps
the one failing path runs from ``u_xform.g_shared[3].u_share.a_wim[2]`` to
``b_ii_lo[26]`` through 20 gates, with 671 ps of logic after 84 ps of
launch, over 25 um. At 880 ps a clock-bound path in the warper joins it. At
909 ps the probe reads +23.3 ps where sign-off reads +31.6 ps, so the probe
is the more pessimistic of the two by 8.3 ps on this layout (R23 record, section
Shortest period at SS).

Continuous integration
----------------------

``make ci`` runs four groups side by side. The first runs the model's tests
and the unit benches, and the second the sign-off function checks (design,
bench, coverage, mutants). The third runs synthesis and layout through
detailed placement, then the floorplan and scan check with its bad inputs,
the equivalence check of the placed netlist against the RTL, and the early
sign-off run on the placed design. The fourth applies release 1.2's patches
to a copy, runs the model tests and unit benches there, and runs the
sign-off function checks on the patched copy, as the second group does on
the 1.1 RTL. Beside the ECO's checks, it synthesizes the patched copy for
the 1.1 GHz grade and then holds the grade's constraints and limits to the
part's (``make grade-check-limits grade-check-sdc``, with their bad
inputs). Each step's log is in ``build/ci/``.

=================================  ==============  ==================================
``.ci/run``                        result          time
=================================  ==============  ==================================
clean clone of ``9fd695c``, empty  16 passed,      16 minutes 32 seconds in all,
``HOME``, beside R23               0 failed        package installs included. The
                                                   grade's synthesis took 52 s and
                                                   its constraints and limits 128 s.
``8861757``, the release commit,   16 passed,      19 minutes 32 seconds in all, with
beside the heavy part of R24       0 failed        groups of 1,168 s. The longest
                                                   group was the patched copy's unit
                                                   benches with the solve-time bad
                                                   inputs.
clean clone of ``9cdd12b``, empty  16 passed,      15 minutes 13 seconds in all, with
``HOME``, alone on the machine     0 failed        groups of 911 s
=================================  ==============  ==================================

The commits from ``8861757`` to ``9cdd12b`` change only documents and run
records.

Views
-----

``make grade-handoff`` writes the 1.3 views to
``build/g1g1/backend/handoff/``, with the names of 1.1's. Sizes are from the
build that R23 signed off. R24's build gave the same files byte for byte,
except for the dates in the GDS's headers.

================================  ============  ==========================================
file                              size          against 1.2
================================  ============  ==========================================
``langen_ffs.gds``                227 MB        new layout, macros as empty cells
``langen_ffs.lef``                52 KB         byte for byte 1.2's abstract
``langen_ffs_SS.lib``, TT, FF     441 to        new timing models, one corner a session
                                  448 KB
``langen_ffs_SS.spef``, TT, FF    184 MB each   new parasitics
``langen_ffs.v``                  20.4 MB       new netlist, with the scan chains
``langen_ffs.func.sdc``, shift    72 and 77 KB  ``clk`` at 909 ps, the one-period bounds
                                                at 909 ps, and new reference registers
                                                for the port delays
``langen_ffs.pins.rst``           11 KB         equal to ``doc/pins.rst``
``langen_ffs.clock.txt``          2.4 KB        new arrivals
================================  ============  ==========================================

The port delays in the hand-off SDCs count from a reference register whose
arrival is nearest the mean, and the new layout's mean arrival of ``clk`` is
245.7 ps at SS and 157.3 ps at FF, against 266.4 and 169.8 ps in 1.2 (the
clock reports of R22 and R19). The integration notes, section Release 1.3,
give what this means for the chip.

Known limits
------------

The limits of 1.1 and 1.2 that come from the design, the kit and the checks
hold for 1.3. The macros stay empty cells in the GDS, the kit has no LVS
deck, the source constraints need the SDC procedures that the sign-off
command installs, the patched RTL was not proved against the 1.1 RTL, and
the chip must grant the strip's height. The limits of the older layouts do
not carry over. In particular no macro clock lags its registers in 1.3,
with leads of 5.6 to 19.1 ps at SS and 1.6 to 7.4 ps at FF (clock report,
R22). Besides:

* The placed design has 0.2 point of margin to the own check's 52%, so a
  fall-back that adds more than about 200 um2 of cells before placement
  would fail it (DR-56). No fall-back was needed. After layout the block is
  at 52.28%, over the 52% that sized the outline, as in 1.1 and 1.2.
* The flow keeps every clock-tree cell as built and has no useful-skew
  step, so a clock-bound path that stayed would need a step written for it
  (DR-50). None stayed at 909 ps.
* Each new layout moves the port margins, and an input path gets no credit
  for the tree it shares with its reference register (DR-51). On this layout
  the probe reads +123.9 and +152.5 ps on the target port (in, out) and
  +84.9 and +132.2 ps on the phase port (R22).
* The grade keeps SLVT in the logic cones. A repair kept to LVT and RVT
  also closed 909 ps in memory but was not run as a layout (DR-52). SLVT
  scan flops would need a swap of their own, then the scan flush and the
  equivalence check (DR-53).
* Sign-off's lock check found no locked limits file in the grade's
  configuration, so it takes the grade's limits as its own (R23). ``make
  grade-check-limits``, which CI runs, holds them to the locked file except
  for the period.
* Three mutants of sign-off's draw survive, the same three as in 1.1 and
  1.2: number 27 in ``u_xform`` (``result_valid`` in the P5 start
  condition), number 106 in the TGT bank (the write queue's second entry)
  and number 112 at ``u_seq.mean`` (DR-40). None changes anything at the
  ports. A P5 start always comes with valid, and TGT writes never meet a
  TGT read, so the second entry is never used. Both are redundant logic
  that the RTL freeze keeps. The third reloads ``u_seq.mean`` outside a
  solve's start, when ``frame_mean`` cannot change.
* rtl proves 33,438 of 35,520 registers' next states and every macro input.
  2,082 of 109,408 compare points rest on 20,000 random cycles (R23). They
  are undecided arithmetic: transform engine 1,390 (shared butterflies 912,
  rotators 376, tails 102), warp 270, resampler 146, phase 112, ingest 85,
  divider 79.
* Paths into and out of the macros, the macro clock lead, the power and the
  IR drop rest on the macro's typical-only view and the estimated 3 mW a
  macro.
* The power's activity comes from a run without cell delays, so glitch
  power is left out, and that run applied ``clk`` at 0.91 ns rather than
  0.909 ns.
* DRC runs on 218 of the die's 1,088 windows of 10 um. 164,061 markers in 16
  rules that stock blocks also break are not judged (R23), against 158,241
  in 14 rules in 1.2 (R19). The two rules new to this layout,
  ``LIG.SDT.S.8`` and ``V1.S.4``, have 1 and 2 markers.
* The kit has no LVS deck. Sign-off's lvs traces the GDS's metal and vias
  to the cells' pins and extracts no device, with the macros as their LEF
  pins.
* Sign-off's equiv and rtl compare with ``scan_en`` at 0 and leave the nine
  ``scan_out`` ports out. The scan chains are judged by the own scan flush.
* The shortest period of 886 ps is timed only (section Shortest period at
  SS) and is not a speed grade.
* The scan flush and the patched copy's unit benches with the four-state
  reset simulation run on this layout only as R24's own checks (scan flush
  through 9 chains and 35,514 flops, unit benches 21 passed and 0 failed).


Langen-FFS release 1.2
======================

Release 1.2 is the block ``langen_ffs`` of release 1.1 with one functional
change, each frame's solve time in the ring's status word, made as an ECO on
the 1.1 layout. It is commit ``d727f80`` with this note. Its design, the RTL
patch and the layout, is that of commit ``995b6a3``. The commits between
the two change documents, run records and a comment line of a test input,
and ``d727f80`` itself changes only the ECO's goal on rerouted nets, the
list of pending items (now empty) and the bench patch.

Release 1.2 is signed off. ``SIGNOFF_RELEASE=1 SIGNOFF_JOBS=8 make signoff``
from a clean checkout of ``d727f80`` (run R19, by the target that is now
``make signoff-1.2``) rebuilt the 1.1 block, applied the ECO, ran ``signoff run
signoff/langen_ffs_eco1.toml --release`` on the changed block and then every
own check, all passing:

.. code-block:: text

   SIGNOFF PASS langen_ffs_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   Own checks: PASS eco1_utilization, eco1_utilization_case, eco1_clock_report, eco1_hold_cells,
               eco1_slvt_share, eco1_scan_flush, eco1_units_and_four_state_reset

Lock had nothing to compare in the clean checkout, which has no locked copy
beside it, and ``signoff lock`` passes in the working tree. Antenna,
rebuilt, levels and faults had nothing to judge (the kit has no antenna
rules, and no view is rebuilt, no macro is a hardened block and no fault is
listed). The record check passed on all 17 of its items. At 8 jobs the
whole target took about 79 minutes, and the sign-off run's last check
ended at 3,799 s. Release 1.1 stays signed off as well, and ``make
signoff-1.1`` signs it off alone.

The change
----------

Bits 15:0 of the ring's status word, zero in 1.1, carry ``solve_time``:
half the ``clk`` cycles from the edge on which a target frame's last beat
moves to the edge on which the last beat of that frame's phase frame moves,
rounded down and held at 0xFFFF from 131,070 cycles on. A frame that waits
behind the previous frame's solve or output counts its wait. The field
changes on the edge that counts the frame in ``frame_count``, so one status
snapshot carries both. Eigenvalue frames, dropped frames and abandoned
frames leave it alone, a core reset clears it, and a ring reset alone clears
only the ring's copy, which the next exchange brings back. The Langen-FFS
interface, section Solve time, gives the exact rule, and the Langen-FFS
specification, section Solve time, the figure it measures.

The change is two patches in ``eco/``; ``make eco-src`` applies them to a
copy in ``build/eco/src``, so ``rtl/`` and ``make`` still build 1.1:

* ``eco/rtl.patch``: a new unit ``ffs_solve_timer`` in the sequencer, which
  reads only register outputs of the 1.1 design (the ingest's
  ``frame_stored``, the sequencer's state and start pulses, the phase unit's
  done) and keeps two counts, one for the frame in its solve or output and
  one for a frame stored behind it; the field in the sequencer's status
  snapshot; and the field in the ring's status word, loaded from the
  snapshot at each exchange. The ingest
  gains only an assertion, ``store_latency``, on which the timer's start
  rests (design review DR-44).
* ``eco/bench.patch``: the reference model's status word and its tests; the
  top-level bench's check of ``solve_time`` at every frame that completes,
  against the bench's own count of the cycles between the two port beats
  (the workload run, the run that stalls the resampler on every pair, frames
  queued behind an output and behind a solve, eigenvalue and dropped frames,
  a core reset between the two beats, a ring reset, status snapshots at ring
  edges one apart around the one that first loads the new value, and
  saturation, with the last phase beat held until the count reaches 131,069
  to 131,072 cycles, once while a second frame waits), as
  ``+test=solve_time``, and in every other run at every frame;
  the control unit bench's check of the field in every cycle; and the
  store-latency checker (section Store latency).

How the ECO is made
-------------------

``make eco-handoff`` starts from the 1.1 final database that ``make
handoff`` builds, and changes nothing in the 1.1 scripts or settings:

#. The patched copy is synthesized as 1.1 was. ``flow/eco_cones.py``
   compares its netlist with the 1.1 netlist and keeps the cones that
   differ or that new registers reach, cut where the 1.1 layout already
   holds the same logic: 84 registers, 348 logic cells, 16 D pins of 1.1
   registers (``u_ring.shift[15:0]``) rewired, 58 nets of the layout used
   again.
#. ``flow/eco1_edit.tcl`` adds those cells and places them in free sites
   near the ring's cells or the sequencer's status registers, each pulled
   toward the nets it joins; it connects the new registers to leaf nets
   of the existing clock tree within its loads, shares them among the scan
   chains of their clock at the chains' ends, and removes the 17 gates that
   made the ring's bits 15:0 as zeros.
#. ``flow/eco.tcl``, the 1.1 ECO stage's script, repairs setup, hold, slew
   and load on extracted wires, with the 1.1 cells locked around
   legalization, and routes only the changed nets again;
   ``flow/finish.tcl`` writes the final database and netlist; GDS, views,
   SDCs and the clock report follow as for 1.1, into
   ``build/eco/backend/handoff/``.

``runs/langen_ffs_eco1.png`` (made by ``make eco-image`` from R17's build)
shows where the 613 added cells went: 471 of them lie within 83 x 122 um
at the west end, by the ring, and most of the others are hold buffers (71
in all) and slew and load buffers on 1.1 nets that the new cells load (101
in all)
across the die (R17 record, section Picture).

.. image:: ../runs/langen_ffs_eco1.png
   :alt: the ECO's added cells in red on the 1.1 layout, and the west end enlarged
   :width: 700

The ECO's figures against its goals
-----------------------------------

The first five goals were written after the first layout and before the
first whole sign-off run, from the change's estimate: the patch netlist's 432 cells and 84 registers, some 40% more for
scan, clock and hold repair, and the 1.1 cells next to the new logic that
the repair may touch. Figures are the sign-off command's frozen check in
R19, whose start is the 1.1 final database.

========================  ======  ======  ====
figure                    goal    R19     met
========================  ======  ======  ====
cells added               700     613     yes
cells removed             20      17      yes
cells resized             40      23      yes
cells moved               5       2       yes
nets rerouted             1,020   862     yes
``kept_nets_rerouted``    300     232     yes
========================  ======  ======  ====

The frozen check kept the ports, the pins and their order, the outline and
the placement of every 1.1 cell, except the 17 removed gates and the two
cells that the repair resized and legalization moved to the nearest free
site, each listed with its reason in ``signoff/langen_ffs_eco1.toml``.

The rerouted-nets goal
----------------------

Until R18 the goal on ``nets_rerouted`` was at most 300. It was written on
the project's own count of the 1.1 nets whose wires changed, 232 here. The
frozen check's figure counts more than that: every new net, one for each of
the 613 added cells, and every one of the 17 removed nets as well. R16 to
R18 read 862 against 300. The patch netlist alone adds 432 cells and so at
least 432 new nets, so no layout of this change could meet the goal as it
was written, and R18 ended SIGNOFF OPEN on that goal alone (design review
DR-46).

After R18 the goal was restated on the frozen check's own count, from
three bounds that were all set before the first whole sign-off run (R16):
700 added cells, 20 removed cells and 300 changed 1.1 nets, so at most
1,020 nets. The bound does not come from the measured 862. The changed 1.1
nets keep their own goal, ``kept_nets_rerouted`` (``nets_rerouted`` less
the added and removed cells), added after R16 and still at 300. In R19 the two read 862 of 1,020 and
232 of 300.

Store latency
-------------

The solve timer starts from the ingest's ``frame_stored``, which must come
exactly 19 cycles after a target frame's last beat. The ingest's
``store_latency`` assertion stays as it was, on the gated ingest clock and
in one direction only. Beside it, a checker in the bench
(``tests/units/store_latency_check.sv``, in ``eco/bench.patch``) checks
both directions on the free-running core clock. It is bound into the top
with ``bind``, because the sign-off bench may not reach inside the design.

* Every completing target beat, taken in ``FRAME_LOAD`` at count 2047 and
  neither a first beat nor part of an eigenvalue frame, must be followed by
  ``frame_stored`` exactly 19 cycles later. A dropped frame never reaches
  ``FRAME_LOAD``.
* Every ``frame_stored`` must have had such a beat 19 cycles before.
* A core reset clears the beats in flight.

The checker runs in the top smoke test, which is part of the own check
``eco1_units_and_four_state_reset`` and must have checked a frame (1 frame
in R19), and in every top-bench run of
``tests/units/run_solve_time_cases.sh``. Two bad inputs make it fail:
``tests/cases/solve_time_store_late.sed`` moves ``frame_stored`` one cycle
late and ``solve_time_store_early.sed`` one cycle early (design review
DR-44). Like every other bench change of 1.2, the checker stays in the
patch, and ``tb/`` is not edited.

Main figures against 1.1
------------------------

Sign-off's figures unless marked "own"; 1.1 from R14, 1.2 from R19 (the
same as R18's).
Figures marked "e" rest on the macro's typical-only view or its estimated
3 mW (section Estimates of release 1.0, which still holds).

==========================================  ================  ================  ================
figure                                      limit             1.1 (R14)         1.2 (R19)
==========================================  ================  ================  ================
setup at SS, func                           0 ps              +45.7 ps          +30.4 ps
setup at SS, shift                          0 ps              +725.7 ps         +679.6 ps
hold at SS / TT / FF                        0 ps              +31.8 / +18.9 /   +31.8 / +18.9 /
                                                              +9.0 ps           +9.0 ps
clock skew (sign-off)                       80 ps             39.3 ps           40.6 ps
clock insertion at SS, ``clk`` (own)        350 ps            295.1 ps          295.5 ps
clock skew at SS, ``clk`` (own)             80 ps             47.1 ps           47.5 ps
macro clock lead at FF (own)                12 ps             8.8 ps            8.9 ps
hold buffers (own)                          10% of cell area  0.97%             0.99%
SLVT cells (own)                            28%               0.8%              0.8%
utilization, placed with the ECO (own)      52%               51.7%             51.76%
utilization after layout                    52%, which sized  52.21%            52.28%
                                            the outline
standard cells after layout                 none              145,236           145,832
cell area                                   none              24,577.5 um2      24,652.4 um2
routed wire                                 none              1.0719e6 um       1.0853e6 um
power on the sustained workload             none              191.6 mW at TT,   191.6 mW at TT,
                                                              e                 e
static IR drop per rail, VSS / VDD          3%                0.42% / 0.33%, e  0.42% / 0.33%, e
registers                                   none              35,436            35,520
rtl: compare points on random cycles        none              2,083 of 109,156  2,078 of 109,408
mutants caught, all / control draws         none              29/30, 18/20      29/30, 18/20
die                                         103,232 um2       103,231 um2       103,231 um2
solve time, stall run                       100,000 cycles    95,756 cycles     95,756 cycles
==========================================  ================  ================  ================

The worst setup path at SS is new logic: ``u_seq.warp_start`` to
``u_seq.u_solve_timer.cur_cycles[9]``, the timer's saturating count. Hold
is unchanged at every corner (at FF, ``u_phase.phs_data[29]`` to
``u_phase.skid_data[28]``). The ECO's status registers
``u_ring.snap_solve_time`` start the worst shift-mode output-hold path at
FF (+70.6 ps to ``scan_out[8]``). The
utilization after layout, 52.28%, is over the 52% that sized the outline,
as 1.1's 52.21% is; the own check holds the 1.1 placed design plus the
ECO's net added cell area (75.0 um2) to 52%, 51.76% here, and it fails on a
case that adds 1,200 flops (design review DR-47).

The same three mutants survive as in 1.1 (in ``u_xform``, the TGT bank and
``u_seq.mean``). Of the 30 mutants of the ``all`` draw, one (number 18)
fell in the solve timer, and the bench caught it.

Views
-----

``make eco-handoff`` writes the 1.2 views to ``build/eco/backend/handoff/``,
with the names and contents of 1.1's but for the pin table (the integration notes, section
Hand-off views; sizes from R19's build, the same as R17's): the GDS (225 MB), the abstract LEF (52 KB), timing models
at SS, TT and FF (448 to 455 KB, one corner a session), SPEF (183 MB each),
the final netlist with the scan chains (20.6 MB), the SDC of each mode and
the clock report. The frozen check found the ports, pins and pin order
unchanged, so ``doc/pins.rst``, the 1.1 pin table, holds for 1.2, and no
pin table is written.

Known limits
------------

The limits of release 1.1 hold. Besides:

* The ECO's repair added 71 hold buffers, and the worst setup slack at SS
  fell by 15.3 ps to a path in the new timer.
* No proof compares the patched RTL with the 1.1 RTL outside the change,
  since the two differ by design. That the rest of the function is
  unchanged rests on the benches, coverage and mutants of the patched copy,
  and sign-off's equiv and rtl checks compare the layout with the patched
  RTL.


Langen-FFS release 1.1
======================

Release 1.1 is the block ``langen_ffs`` as commit ``6436a80``, with this note.
It is signed off: ``SIGNOFF_JOBS=6 SIGNOFF_RELEASE=1 make signoff`` from a
clean checkout of that commit (run R14) ran ``signoff run
signoff/langen_ffs.toml --release`` on the rebuilt block and then every own
check, all passing:

.. code-block:: text

   SIGNOFF PASS langen_ffs: 30 passed; not applicable: frozen, antenna, levels, faults
   Sign-off: SIGNOFF PASS (exit 0; build/signoff/full/report.json)

Commits after ``6436a80`` that touch the flow leave the 1.1 layout as it
is, and each says so in its message. ``make signoff-1.1`` runs what R14
ran as ``make signoff``, and ``make signoff`` now signs off the newest
release.

What changed since 1.0
----------------------

Release 1.0 is commit ``16bc7be`` (release note below). The RTL freeze is
commit ``1e27ffc``, and from there an RTL change needs a reason from a
report, a review or a failing test, written in its commit. Since 1.0:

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

In R14 the own clock report gives 190.3 ps of insertion and 30.3 ps of skew
at FF. The solve time of 95,756 cycles is that of the stall run, whose frame
is queued behind another, and the sustained workload takes 84,662 cycles.
Clock insertion at SS had 3.2 ps of margin with the LVT tree of R07. The
SLVT tree gave 57.1 ps of margin in R08 and gives 54.9 ps in R14.

Standard cells are reported against the plan and not judged. Synthesis gave
132,789 cells (R14), and the layout has 145,236 cells with 24,578 um2 of
cell area, against the corrected plan's about 146,000 cells and 24,750 um2
(the specification, section Planned size).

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

Both runs are recorded in ``runs/``. Before them, R07, a whole sign-off
from a clean checkout, failed on the rtl check alone, which passed when run
alone. The list of moved registers was settled in R08, and that run passed
whole (R08 run record).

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
  from the neighbours in the chip's floorplan, which must grant it (design
  review DR-26).
* The ECO stage's hold repair adds buffers at endpoints that already meet
  its margin. ``make hold-cells-report`` lists them by endpoint and macro
  input (R08 run record, section Hold buffers of the ECO).
