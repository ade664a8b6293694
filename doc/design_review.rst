Design review
=============

The plan was reviewed before design work by working concrete cases through it
(area and pins against the floorplan, timing across corners, clocks, power, and
the design's own hazards). A second review of the plan added DR-18 to DR-22.
The layout runs found DR-23 and DR-24, which changed the planned size, the
outline and the clock tree, and a third review, given only the requirements
and the corrected plan, worked its sections Planned size, Floorplan, Clocking
and Power grid again and found DR-25 to DR-32. Reading release 1.0 as chip
integration reads a hand-off found DR-33 to DR-37, rebuilding it as 1.1
found DR-38 to DR-41, and release 1.2's solve-time change, its bench and its
ECO found DR-42 to DR-47. A review of the 1.1 GHz grade's plan (the
specification, section 1.1 GHz grade: plan), by a reader who had no part in
it and who also timed the grade's first layout, found DR-48 to DR-57. A
review of release 1.4's spare-cell plan (the specification, section Spare
cells), by a reader who had no part in it and who measured its first
prototype, found DR-58 to DR-68, and the timing of the prototype and of
R28 found DR-69. A review of release 1.5's metal-only change (the
specification, section Overrun flag in metal), by a reader who had no part
in it and who simulated the changed cells and ran sign-off's logic and
timing checks on its first layout, found DR-70 to DR-79, and the floorplan
check on the change's layout found DR-80. Planning release 1.6's change
(the specification, section Reset assertion in metal) found DR-81, and a
review of it by a reader who had no part in it, who also ran the
reset-cone check on netlists with faults put in by hand, found DR-82 to
DR-90. Each row gives the failing case, its severity, the fix that is now in the
specification, and the test or run that covers it. "Bench" names a run of the
top-level testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - The kit's SRAM model ORs each write into the old word and starts
       unknown, so the first frame's zero bits stay unknown and step 2's
       residual is ORed over step 1's coefficients.
     - serious
     - Own replace-write model ``tb/fakeram_256x128.sv``, used in every
       simulation and named as the macro's model in sign-off.
     - bench ``rewrite``, ``workload``
   * - DR-02
     - Without the current height's Laplacian in the residual, every step adds
       the whole solution again (``h4`` = 3.9 ``h1`` on a cosine target).
     - serious
     - P1 subtracts ``d Lh`` (five-point, mirrored edges), and EIG holds the
       reciprocal eigenvalues of exactly that operator.
     - ``model/test_model.py`` (correction halves each step; lens within 0.2%
       of a floating-point solve); bench matches the model bit for bit
   * - DR-03
     - At two lanes an EIG tile word gets its points in beats 0, 32, 64 and 96
       of the boot frame, which needs a 6,200-flop buffer.
     - serious
     - EIG is stored in row words like TGT, and P3's lanes take adjacent
       ``kx``, so the divider reads one word a cycle.
     - bench ``boot``
   * - DR-04
     - Four steps of five passes plus a stall on every P1 pair come to about
       102,000 cycles, over the 100,000 target.
     - serious
     - P2 runs two rows behind P1, so P1's stalls no longer add to the step.
     - bench ``stalls`` and ``workload`` (``FIGURE solve_cycles``), sign-off
       goal on the largest
   * - DR-05
     - Units behind clock gates whose enables start unknown never see a reset
       edge, so handshake outputs stay unknown, and a stalled phase unit
       keeps ``phs_valid`` high through reset.
     - serious
     - Gates forced open during their domain's reset; ``tgt_ready``,
       ``phs_valid``, ``phs_first`` and ``ring_out`` ANDed with the
       synchronized reset.
     - four-state reset simulation; bench ``core_reset``, ``ring_reset``
   * - DR-06
     - With configuration taken only at solve start, the boot grid is
       converted into TGT and the next real frame becomes the grid.
     - serious
     - ``EIG_LOAD`` taken at each accepted ``tgt_first``; a frame without a
       valid grid is dropped with ``err_no_eig``.
     - bench ``boot``
   * - DR-07
     - A toggle handshake is back at 0 after two writes, so a core reset sees
       no change and solves with defaults while the ring reads back the
       host's values.
     - serious
     - Four-phase level handshake started by the core at reset exit and at
       each ``tgt_first``, against a frozen copy in the ring.
     - bench ``core_reset``, ``ring_reset`` (odd and even write counts)
   * - DR-08
     - A frame sent during a solve overwrites the only target copy.
     - serious
     - ``tgt_ready`` low from a frame's last beat until its solve's last P1
       has issued its last target read.
     - bench ``backpressure``
   * - DR-09
     - The frame count crosses to ``ring_clk`` bit by bit and can read 15
       between 7 and 8.
     - serious
     - Status crosses as a snapshot held under the handshake.
     - sign-off ``crossings``
   * - DR-10
     - A clock lead large enough for the macros' 50 ps hold eats most of the
       skew budget at the slow corner, and five buffers per input exceed the
       hold-cell budget.
     - serious
     - Hold split between a macro clock lead of about 6 ps at FF (at most
       12) and hold buffers at the inputs that still miss, within 10% of
       the standard-cell area.
     - clock script (lead and tree skew at SS and FF), hold-cell script
   * - DR-11
     - Twenty macros, ten 12 um channels and a 75 um island are longer than
       the strip.
     - serious
     - Channel width derived from the outline with a 10 um floor, rows
       1.08 um short of every macro edge, back-to-back macros 0.54 um
       apart.
     - CI floorplan check; early sign-off tap rule
   * - DR-12
     - The limits' cell ceiling is 96,000, twice the estimate, and
       sign-off's size check allows 1.5 times it, so 144,000 cells after
       synthesis pass.
     - minor
     - None: it is a ceiling, and the count is reported against the 48,000
       estimate.
     - cell count in ``runs/``
   * - DR-13
     - A channel address register in front of the macro made reads five
       cycles.
     - serious
     - The channel register is cycle 0, and far units compute addresses a
       cycle earlier.
     - RTL assertions on ``rd_valid`` at every consumer
   * - DR-14
     - Transposing passes at two lanes use half of each tile word per read.
     - minor
     - Accepted; each such word is read twice and counted in power.
     - workload activity
   * - DR-15
     - Beats after a mid-frame core reset are taken as a new frame.
     - minor
     - Beats are discarded until ``tgt_first``; a ``tgt_first`` inside a
       frame restarts it with ``err_restart``.
     - bench ``frame_errors``
   * - DR-16
     - ``STEPS`` above 4 cannot meet 100,000 cycles.
     - minor
     - The target holds at ``STEPS`` = 4; the specification gives the step
       cost for other values.
     - bench ``config`` (``STEPS`` 1 and 15, no figure)
   * - DR-17
     - A conflict test on whole neighbourhoods stalls one pair in four even
       in step 1.
     - minor
     - The test compares words per macro, and a stall costs one cycle.
     - RTL assertion: no stall while the height is zero
   * - DR-18
     - A base-2 log density against an unscaled ``d Lh`` gives a lens about
       44% too strong, and a model written from the same text agrees.
     - serious
     - Natural-log constants in the shift-and-add log.
     - ``model/test_model.py`` light-conservation test in floating point
   * - DR-19
     - Nothing divides the correction by ``d``, so the residual shrinks by
       ``1 - d`` per step and diverges above ``d`` = 2.
     - serious
     - A serial divider forms ``k = 2^23 / d`` at solve start and P5 scales
       the correction by it.
     - ``model/test_model.py``; bench runs at several ``DISP_SCALE`` values
   * - DR-20
     - An eigenvalue frame taken after the last P1 collides with the last
       P3's EIG reads and mixes old and new entries.
     - serious
     - After ``tgt_first`` the port waits for the configuration; an
       eigenvalue frame waits for the running solve's last P3.
     - bench ``eig_reload``
   * - DR-21
     - A core reset during output leaves the receiver counting beats from the
       middle of a frame, displacing every later frame.
     - serious
     - ``phs_first`` marks beat 0; a receiver drops a partial frame.
     - bench ``core_reset`` with the monitor running through the reset
   * - DR-22
     - Status refreshed only at reset and ``tgt_first`` leaves a host waiting
       for ``eig_valid`` forever.
     - serious
     - The core also starts an exchange whenever its status changes.
     - bench ``boot`` (polls ``eig_valid`` before the first frame)
   * - DR-23
     - The plan's 48,000 cells sized the strip at 516 to 527 um, but the
       first synthesis at ``LANES`` = 2 gave 127,767 cells, 76,175 of them
       in the transform engine, whose arithmetic alone needs about 45,000.
     - serious
     - Planned size corrected to about 146,000 cells and 24,750 um2 after
       layout, and the outline sized from it at 52% (639.36 x 161.46 um),
       with the function unchanged.
     - run R01; sign-off goal ``die_area_um2``
   * - DR-24
     - An LVT clock tree needs eight to nine levels to balance the island's
       30,000 registers against the channels, and took 347 ps of insertion
       at SS against 350 ps.
     - moderate
     - Every clock buffer SLVT, about 1,100 cells of the 28% SLVT budget.
     - runs R07 and R08; ``make clock-report``
   * - DR-25
     - The island's column (74.52 x 84 um) cannot hold the units the plan
       centres on it: the transform engine's 22,266 registers alone take
       about 8,100 um2 as scan flops, against 6,260 um2.
     - serious
     - Plan states that the island's units spread along both bands, with the
       measured area of each region. The placer is not fenced, so the layout
       already did this.
     - run R09 (region areas in the specification, section Floorplan)
   * - DR-26
     - The requirement lets the neighbours set the strip's height. The
       corrected plan needs 161.46 um, against about 130 um at the
       estimate's size, and 130 um would need 78% utilization.
     - serious
     - None in the block: the outline is the specification's goal, fixed at
       RTL freeze. The specification and the integration notes state the
       height that the chip must give the strip.
     - sign-off goal ``die_area_um2``
   * - DR-27
     - The core is sized with the routed cell area, so the placed design,
       which the floorplan check reads, and the routed block give different
       utilizations.
     - moderate
     - Plan states both figures and which check reads which.
     - CI floorplan check (51.7%); sign-off placement (52.4%)
   * - DR-28
     - The block's share of the 3% IR limit is not given, so a block drop of
       nearly 3% passes the block and leaves the chip nothing.
     - moderate
     - Block 1% (7 mV) from the M8 crossings at a stated pitch, chip 2%.
     - sign-off ir (0.44% in R08)
   * - DR-29
     - The IR basis names only the macros' 3 mW each, while the flops' clock
       pins alone draw about 25 mW.
     - moderate
     - Plan states that the cells' power comes from simulated activity on
       the sustained workload, with the macros added.
     - sign-off power (192.0 mW in R08)
   * - DR-30
     - "Each pass reads from one side of the island and writes to the other"
       is false: P5 reads WKB and HGT and writes HGT, all east.
     - minor
     - Sentence removed.
     - none needed
   * - DR-31
     - The ECO's second macro clock buffer adds at least 10 ps at FF, so a
       lead of 9.1 to 12 ps comes out at -1.2 to +1.8 ps, not about 6.
     - minor
     - None in the flow, since the hold repair buffers those inputs; the
       plan states the effect.
     - clock report (lead -0.8 ps at ``u_bank_wka.u_sram1`` in R08)
   * - DR-32
     - The 0.54 um joints between back-to-back macros look like placeable
       rows that only M3 could leave.
     - minor
     - None needed: rows stop 1.08 um short of every macro edge, which the
       plan now states.
     - CI floorplan check
   * - DR-33
     - The sign-off configuration listed every resampler register and the
       WKA queue's macro select as moved by synthesis, which keeps all of them
       under their RTL names. The rtl check read the resampler's
       two-dimensional unpacked arrays wrongly, so the entry described the
       checker, not the netlist, and 1,260 registers rested on random runs.
     - moderate
     - The resampler's arrays are packed, with the same registers, proved
       equal to the 1.0 RTL register by register. The configuration lists
       no moved registers.
     - ``make rtl-proof`` and sign-off rtl alone (R11), sign-off rtl (R12, R14)
   * - DR-34
     - The README and the release note set the 2,076 compare points on random
       cycles beside the moved-register entry, as if they were its cost. They
       are undecided arithmetic across the datapath.
     - minor
     - The points are given by unit wherever the figure appears.
     - R11 (points by unit), R12
   * - DR-35
     - The release was named by a tag, which the handed-over repository does
       not hold.
     - minor
     - Each release is named by its commit and its release note.
     - release notes
   * - DR-36
     - The IR budget was given two ways: the specification's 1% for the block
       and 2% for the chip, and the integration notes' "at most 2.56%" for the
       chip, the remainder after the block's measured drop.
     - moderate
     - The integration notes state the specification's split, with the
       measured figure beside the block's share.
     - sign-off ir (R12, R14)
   * - DR-37
     - Figures in the README, the release note and the integration notes that
       no run record gave: the views' sizes, the CI time, a clock-to-output
       delay, the macros' clock arrivals at FF, the three SPEF files being
       equal.
     - minor
     - Each figure names the run whose record gives it, and the R12 record
       holds those measurements.
     - R12 record
   * - DR-38
     - On the rebuilt layout the router reached ``tgt_data[63]`` through
       another pin's hole, where the abstract hides metal from the chip.
     - serious
     - The route stage finds such wires with the views' test and routes
       those nets again.
     - route stage and views abstract check (R11, R12)
   * - DR-39
     - ``place_pins`` places the pins without an order from the netlist, so
       the new netlist moved ``tgt_valid``, ``tgt_first``, ``tgt_ready``,
       ``rst_n`` and the scan pins.
     - moderate
     - The chip takes each release's pin table, and the release note lists
       the pins that moved.
     - sign-off rebuilt (``doc/pins.rst``, R12)
   * - DR-40
     - Sign-off's mutant 112 reloads ``u_seq.mean`` outside the solve start
       and survives the bench.
     - minor
     - None in the RTL: ``frame_mean`` cannot change between a solve's start
       and its last resample start, so no port shows the mutant. The bench
       gained a test of the solve's configuration copy.
     - bench ``solve_copy``; R11 (probe of 95 resample starts)
   * - DR-41
     - The sign-off record held the 1.0 layout's figures. On the 1.1
       layout the routed wire came out 4.7% shorter, over the record check's
       2%, because the packed arrays' netlist order gave global placement
       another start.
     - minor
     - The cause was read in the placement and routing reports before the
       record was written again from the 1.1 layout.
     - R12 (record miss), R13 (record), R14 (record check passed)
   * - DR-42
     - The patched copy's control unit bench did not build: its file list
       lacked ``ffs_solve_timer``, which the patched sequencer instantiates.
       The bench also left the new status ports open.
     - serious
     - The control bench compiles ``ffs_solve_timer``, connects the status
       ports and checks ``solve_time`` against its own count in every cycle.
     - ``make eco-units``
   * - DR-43
     - The solve-time rule for a core reset did not say what happens when
       the reset comes after the last phase beat moves but before the edge
       that counts the frame. Neither ``frame_count`` nor ``solve_time``
       counts that frame, and both read 0 after the reset.
     - minor
     - The interface states that a frame whose count edge comes while the
       core is in reset is not reported.
     - interface, section Solve time
   * - DR-44
     - The ingest's ``store_latency`` assertion, which the 19-cycle start of
       the solve timer rests on, is clocked by the gated ingest clock and
       checks one direction only, so it would not see a gate closed inside
       the window or a missing ``frame_stored``.
     - minor
     - A store-latency checker in the bench
       (``tests/units/store_latency_check.sv``, in ``eco/bench.patch``),
       bound into the top with ``bind``, checks both directions on the
       free-running core clock: ``frame_stored`` exactly 19 cycles after
       every completing target beat, and such a beat 19 cycles before every
       ``frame_stored``. A core reset clears the beats in flight. The
       ingest's assertion stays as it was.
     - the checker in the top smoke test (own check
       ``eco1_units_and_four_state_reset``, 1 frame in R19) and in every
       top-bench run of ``tests/units/run_solve_time_cases.sh``; bad
       inputs ``tests/cases/solve_time_store_late.sed`` and
       ``solve_time_store_early.sed``; R19
   * - DR-45
     - The Solve time section said that the field changes on the edge after
       the last phase beat, which is true of the core's field. The ring's
       status word follows with the next exchange.
     - minor
     - The section says so.
     - interface, section Solve time; bench ring-read sweep
   * - DR-46
     - The ECO's goal on ``nets_rerouted`` (300) was written on the
       project's own count of the 1.1 nets whose wires changed (232). The
       frozen check's figure also counts every new and removed net, and
       read 862, which no layout of this change can bring under 300.
     - moderate
     - After R18 the goal was restated on the frozen check's own count, at
       most 1,020: 700 added + 20 removed + 300 changed 1.1 nets, the
       bounds set before R16, not the measured 862. The second goal,
       ``kept_nets_rerouted``, holds the changed 1.1 nets to 300.
       ``signoff/pending`` is empty.
     - sign-off goals (R19: 862 of 1,020, 232 of 300)
   * - DR-47
     - The ECO's own utilization check read the routed ECO database, clock
       tree and repair buffers included, against the 52% that the placed
       1.1 design is held to, so it compared two different counts.
     - minor
     - The check holds the 1.1 placed design plus the cell area that the
       ECO adds, net of the cells it removes and resizes, to the 52% (51.76%) and prints the routed figure beside it
       (52.28%). A case that adds 1,200 flops makes it fail.
     - ``make eco-check-floorplan`` and ``eco-check-floorplan-case`` (R16, R18)
   * - DR-48
     - The grade's floorplan placed the pins anew from the grade's netlist,
       as the part's does, and 14 of the 159 signal pins moved against
       release 1.2 (``rst_n``, ``tgt_valid``, ``tgt_first``,
       ``tgt_ready`` by 2.8 to 4.7 um with their order changed, and
       ``scan_in[0]`` from y = 37.74 to 2.41 um), so the first layout (R21)
       could not drop in.
     - serious
     - The floorplan takes every signal pin from the committed extract of
       release 1.2's final layout (``pin_def``), checks each pin's layer,
       shape, place and status, and stops on any difference or any port
       without a pin. The frozen check keeps ports, pins, pin order and
       outline against the same extract.
     - frozen check, 4 of 4 on R22, and the grade's sign-off runs
   * - DR-49
     - The grade's sign-off read the patched copy's design description,
       whose ``clk`` is 1.0 ns, so its bench, activity and power would
       have run at 1.0 GHz.
     - moderate
     - The grade has its own description (``build/g1g1/design.json``, made
       from the patched copy's) with ``clk`` at 0.909 ns and the grade's
       constraints. Its limits file is the project's own copy of the locked
       one with the period changed; ``make grade-check-limits`` holds every
       other line equal, and fails on a copy that also changes an
       uncertainty.
     - sign-off bench at 0.909 ns, 16 of 16 on R22; power in the grade's
       sign-off runs
   * - DR-50
     - The plan counted on repair's small clock-tree changes and on useful
       skew by hand, but the flow keeps every tree cell as built and has no
       useful-skew step. The first layout's tree had 59.8 ps of skew at SS
       (R18: 47.5), set by a macro clock 31.5 ps late at FF after the ECO
       stage, which corrects only leads over 9 ps.
     - moderate
     - The plan says so: a clock-bound path that stays needs a step
       written for it, and a late macro clock is covered by the skew target
       and by hold repair at its inputs. R22's tree reads 41.9 ps of skew at
       SS and macro leads of 1.6 to 7.4 ps at FF.
     - clock report (own check) on every grade layout
   * - DR-51
     - The plan's port margins were release 1.2's; a new layout re-rolls
       them, and an input path launches at the reference register's late
       clock with no credit for the shared tree (about 25 ps of OCV).
     - minor
     - The plan says so, and each grade layout's port slacks are read
       again. R22: target port +123.9 ps in, +152.5 ps out; phase port
       +84.9 ps in, +132.2 ps out.
     - ``make grade-probe`` on R22; sign-off slack in the grade's runs
   * - DR-52
     - The plan called the failing paths mostly LVT and SLVT the one lever;
       the design is 84% RVT, the near-failing paths are mostly RVT, and a
       tree-stage repair kept to LVT and RVT also closed 909 ps in memory
       (+23.2 ps, about 15,400 RVT cells turned LVT).
     - minor
     - The plan gives both levers and why the grade keeps SLVT (the
       cells' leakage is 0.075 of 2.65 mW). The LVT-only repair was not
       run as a layout.
     - SLVT share (own check) on every grade layout; R22 4.0%
   * - DR-53
     - The plan's fall-back of SLVT scan flops cannot come from repair,
       which the flow keeps off scan flops.
     - minor
     - The plan says it needs a swap of its own, then the scan flush and
       the equivalence check. Not needed: R22 meets 909 ps without it.
     - scan flush (own check) after any flop swap
   * - DR-54
     - The plan's leakage estimate (4 to 6 mW) took leakage for the cells'.
       R18's 2.65 mW is 2.58 mW in the macros and 0.075 mW in the cells.
     - minor
     - The plan's Costs section gives the split and about 2.7 mW.
     - sign-off power on the grade's runs
   * - DR-55
     - The plan's macro margin (234 ps) was release 1.2's. The grade's first
       layout read -46.6 ps to ``u_bank_wka.u_sram1`` at its first global
       route, 72 ps under the tree stage's estimate, before repair closed it.
     - minor
     - The plan says so; paths to and from the macros are read on each
       layout (R22: +266.9 ps to, +498.8 ps from).
     - ``make grade-probe``; sign-off slack
   * - DR-56
     - The grade's placed design is at 51.8% against the 52% that the own
       utilization check allows, about 0.8% of cell area of room for a
       fall-back that adds cells before placement.
     - minor
     - The plan says so. No fall-back was needed.
     - ``make grade-check-floorplan`` (own check), and its bad input
       ``grade-check-floorplan-case``
   * - DR-57
     - The probe used the layout tool's own failing-path report from
       ``scripts/``, the plan named a synthesis option, and it cited runs
       that had no record yet.
     - minor
     - The probe's programs are in ``tools/``, the plan names neither tool's
       commands, and runs R19 to R25 are recorded in ``runs/``.
     - ``runs/README.rst``
   * - DR-58
     - The frozen check's ``clock_tree`` item counts every added flop as a
       change to the trees, tied clocks or not: 132 changes on the first
       prototype.
     - serious
     - The configuration lists ``spare_*`` under ``except``, with the reason
       that the spare flops' clocks are on ties. The trees' own cells,
       places and sinks are still compared.
     - sign-off frozen (R28)
   * - DR-59
     - The core reset pool stood 21 to 23 um from two of the core reset
       synchronizer's three flops, over its 20 um, because the planner aimed
       at all nine of the synchronizer's cells.
     - serious
     - The planner aims at the synchronizer's asynchronous flops, and the
       pool check measures from them (11.1 um and 2.1 um now).
     - ``make spares-check-pool`` (own check)
   * - DR-60
     - Nothing could make the next, metal-only change: the ECO stage removes
       and places fill and legalizes, which breaks ``base_layers``.
     - serious
     - ``flow/metal_eco.tcl``, a stage that moves pins between nets, routes
       the touched nets and refuses any change to a cell. The integration
       notes give the procedure.
     - ``make spares-rehearsal`` (R27): frozen with ``base_layers`` passes,
       and a moved cell is refused
   * - DR-61
     - The gate and flop pools had only TIELO cells, so a change that needs
       a constant 1 had to spend a spare inverter, and the plan's example
       (a NAND2 as an inverter) was wrong.
     - minor
     - Every pool has a TIELO and a TIEHI. NAND2, AOI22 and AO22 inputs are
       tied high.
     - ``make spares-check-pool`` (tie levels)
   * - DR-62
     - With one cell of each kind in a gate pool, the second nearest AO22,
       AOI22, OAI22 or XOR2 was up to 61 um away, and the fourth up to 82 um.
     - minor
     - Gate pools hold two INVx1 and two NAND2x1. The plan gives the
       distances for changes that need several cells of one kind.
     - the plan, section Spare cells
   * - DR-63
     - The SLVT spares were only in the flop pools, so the 1,214 endpoints
       under 100 ps at SS had their nearest SLVT gate 28.6 um away at the
       median and 32% of them beyond 35 um. The distance estimate assumed
       an LVT x1 driver on both legs.
     - minor
     - An SLVT INVx1 and NAND2x1 are in every gate pool (35 um). The plan
       states the weaker-driver and M2 figures as limits.
     - ``make spares-check-pool`` (distance by kind)
   * - DR-64
     - The plan cited a measurement of the spare flops on the clock trees
       that did not exist.
     - minor
     - ``make spares-clock-probe`` measures it with the new wires routed and
       extracted.
     - R26
   * - DR-65
     - The scan flush counted every flop not named ``spare_``, so a spare
       stitched into a chain would leave the count one short.
     - minor
     - The count leaves out only the spare scan flops whose SE is still on a
       tie, from the spare table.
     - ``make spares-scan-flush`` (own check)
   * - DR-66
     - The stage checked the 1.3 cells only after legalization and not their
       orientation, and left the spares PLACED, so a later legalization
       could move them.
     - minor
     - The stage checks master, place and orientation of every 1.3 cell
       after legalization and again after routing and fill, and places the
       spares FIXED.
     - the spare stage's log (R28)
   * - DR-67
     - The goals allowed 10 resized cells against a plan that changes no 1.3
       cell, the rerouted-nets bound was 2.7 times the prototype's figure,
       and the keep list left out ``logic``.
     - minor
     - Goals restated from the plan before the first whole run: none
       resized, at most 544 nets. The check keeps ``logic`` and ``netlist``
       as well.
     - sign-off goals and frozen (R28)
   * - DR-68
     - The plan counted 35,514 scan flops as SDFHx1 (35,261 are), and did
       not say that two of the core reset synchronizer's flops are SLVT.
     - note
     - The plan is corrected.
     - the plan, section Spare cells
   * - DR-69
     - Sign-off's hold at FF reads 7.0 ps in 1.4 (R28) against 7.7 ps in
       1.3, on 1.3's path (``tgt_data[6]`` to ``u_ingest.beat[6]``). The
       port's input delay counts from the register whose clock arrival is
       nearest the mean. The mean moved by under 0.01 ps with the 1.3 nets
       that the router moved, and the choice fell on another register with
       the same mean arrival but an early arrival 0.7 ps sooner.
     - note
     - None: the path and its cells are 1.3's, and it meets. The release
       note gives both figures.
     - sign-off slack (R28)
   * - DR-70
     - Sign-off's configuration for 1.5 named a final DEF, GDS and views
       that no stage wrote: the metal-only stage saves only its own
       database and netlist.
     - major
     - ``make metal-handoff`` copies the stage's database to stage final
       and writes the GDS, views, SDC, clock report, spare table and chain
       list by the back end's own rules.
     - whole sign-off of 1.5
   * - DR-71
     - The scan flush, with 1.4's spare table, counts the three stitched
       spares as tied and asks for 35,514 flops where the chains hold
       35,517.
     - minor
     - The 1.5 spare table is written from the changed database and marks
       each used spare. A bad input (a tied spare shown as stitched) must
       fail the flush.
     - own checks ``m1g1_scan_flush`` and ``m1g1_scan_flush_count_case``
   * - DR-72
     - The first list took both SLVT NAND2 near the timer for compare
       stages with over 400 ps of slack, and the flop pool's only XNOR2
       for the compare, which left no XNOR2 within 60 um of the timer. The
       plan also said that every cell stays within 35 um of the timer,
       which is false for AOI22 and OAI22.
     - minor
     - SLVT cells count 15 um farther than LVT, the compare is an XOR2 of
       the flag's QN and the sent copy's true value, and the plan states
       what stays near the timer.
     - change list (R30)
   * - DR-73
     - The first list placed the compare first, so the set gates, on the
       path with the least slack, went to pool g08, 40 um east of the
       flag's flop.
     - minor
     - The set path's gates are placed first, beside the flag's flop (f01
       and g04).
     - change list and timing (R30): +267.8 ps
   * - DR-74
     - The plan's figures for net lengths, the wire into the ring and the
       ring path's bound (the 909 ps ``set_max_delay`` between the clocks,
       not 10 ns), and its open goals, did not match the layout.
     - minor
     - The plan is corrected from R30.
     - the plan, section Overrun flag in metal
   * - DR-75
     - The change list's checks of the 1.4 cells it joins were never seen
       to fail.
     - minor
     - A bad input rewires ``frame_count[0]``'s D gate before the list
       runs, and the stage must stop and save nothing.
     - own check ``m1g1_change_list_case``
   * - DR-76
     - The crossing entry for the sent flag stood after the general
       ``u_seq.status_*`` entry, which took the crossing first, so the
       entry matched nothing and crossings failed.
     - note
     - The entry stands ahead of the general one.
     - sign-off crossings
   * - DR-77
     - The change leaves the TIEHI of pool f01 with no load and the NOR2
       that fed bit 34 with no load.
     - note
     - None: neither is an error in sign-off's structure check. The plan
       names both.
     - sign-off structure
   * - DR-78
     - The timing record gave only the paths through moved pins, not the
       1.4 paths of the nets that gained a load.
     - note
     - ``make metal-timing`` also reports through every joined 1.4 driver,
       on 1.5 and on 1.4.
     - timing (R30): least +189.7 ps against +217.2 ps
   * - DR-79
     - The kit's RVT FF library leaves out an arc of XOR2 and XNOR2.
     - note
     - None: the change's XOR2 is LVT.
     - sign-off corners
   * - DR-80
     - Both core spares went into chain 5, two flops longer than chains 0
       to 4, and the floorplan check's balance item failed; the check also
       left every spare out of the scan counts.
     - minor
     - Each spare takes a link on a chain that is the shortest of its
       clock, and the check counts a spare whose SE is off its pool's ties.
     - own check ``m1g1_utilization`` (scan items)
   * - DR-81
     - ``handshake_rst`` samples the ring reset as it asserts and can miss
       that edge. A capture on the next edge then loads the copy from
       configuration registers that the reset may have left mixed on the
       first, and the acknowledge would rise with it.
     - major
     - The acknowledge keeps the ring's own reset beside the late one, so
       it stays low on that edge, and the next acknowledge comes with a
       fresh capture after the reset.
     - reasoning alone; no simulation with cell delays
   * - DR-82
     - A core reset shorter than one ``clk`` period, asserted inside
       ``gate_rst_n``'s setup window, can end before the first forced edge
       of the clock gates, so the gated units' registers keep their state.
     - major
     - The interface states that each reset input stays low for at least
       one period of its own clock, which the synchronizer itself needs.
       The synchronizer's output is then low on two edges after the
       assertion's, and the forced edge is the second.
     - reset-cone check (two counted edges); no bench runs a short pulse
   * - DR-83
     - The reset-cone check read no Liberty bus, so it saw only a macro's
       ``ce_in``, ``clk`` and ``we_in``, and passed a macro address bit on
       the core reset.
     - minor
     - Bus pins are read by their type and connected bit by bit.
     - own check ``m2g1_reset_cones`` (case ``reset_cone_macro_address``)
   * - DR-84
     - The check took only synchronizer flops as sources and passed a copy
       flop on the ring's reset port itself.
     - minor
     - The reset ports are named, and a register that takes one without
       its synchronizer fails.
     - own check ``m2g1_reset_cones`` (case ``reset_cone_copy_from_port``)
   * - DR-85
     - A synchronizer whose clear ran through a gate with two inputs was no
       source, and its reset vanished from the check without a message.
     - minor
     - A clear or preset that comes from anything but a named port, a tie,
       buffers and inverters stops the check.
     - own check ``m2g1_reset_cones`` (case ``reset_cone_gated_clear``)
   * - DR-86
     - The check counted the edge that the assertion falls near, on which a
       register may sample the assertion or not, and allowed three edges.
     - minor
     - That edge does not count, and a register must be cleared on one of
       the two after it.
     - own check ``m2g1_reset_cones``
   * - DR-87
     - The specification said that a capture on the assertion edge raises
       the acknowledge and that no capture follows, which DR-81's case
       contradicts.
     - note
     - The section Clocks, resets and modes says that the acknowledge
       rises with the copy or not at all.
     - specification
   * - DR-88
     - ``phs_data`` can take a second value on the second edge of a core
       reset that asserts just before an edge, as in release 1.5.
     - note
     - The interface and the integration notes say one or two values.
     - interface, section Resets
   * - DR-89
     - The settling time of the registers that sample an asynchronous
       assertion was not written down.
     - note
     - The specification gives it: a ``ring_clk`` period for
       ``handshake_rst`` and the acknowledge, the path slack (about
       136 ps at SS) for ``gate_rst_n``.
     - specification
   * - DR-90
     - The check stops at every register, follows a gated clock back
       through buffers and inverters alone, and can take a constant that
       rests on reconverging inputs for an unknown.
     - note
     - None: the specification lists these limits.
     - specification, section Reset assertion in metal
