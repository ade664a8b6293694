Runs
====

One row for each run that decided something. WNS and TNS are setup at the
slow corner (SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty); hold is the worst
hold slack at FF. Figures before routing use placement estimates. Cells and
area are standard cells without the macros.

=====  ==========  ================  ========  ========  =======  ========  =======  =======  ==========
run    commit      stage reached     WNS ps    TNS ns    hold ps  overflow  DRC      cells    area um2
=====  ==========  ================  ========  ========  =======  ========  =======  =======  ==========
R01    1a41d96     synthesis         -143 *                                          127,767  19,626
R02    fbb63d5     detailed place    -161.0    -19.9                                 138,065  22,784
R03    ec9400e     detailed place    +18.6     0                                     141,574  24,041
R04    eea523f     detailed route    +36.5 g   0         +9.8 g   0         7,305    146,000  24,320
R05    d2b15b6     sign-off          +25.6 x   0         +7.6 x   0         0        145,405  24,562
R06    1e27ffc     sign-off          +40.7 x   0         +1.4 x   0         0        146,232  24,730
R07    e88f5d9     sign-off, fail    +27.9 x   0         +10.3 x  0         0        146,354  24,722
R08    f482e0d     sign-off, pass    +32.4 x   0         +8.2 x   0         0        146,577  24,750
R09    16bc7be     sign-off, pass    +32.4 x   0         +8.2 x   0         0        146,577  24,750
R10    16bc7be     release run       +40.5 s   0         +8.3 s   0         0        146,577  24,750
R11    5805fcd     rtl alone
R12    7e9b24e     sign-off, fail    +45.7 s   0         +9.0 s   0         0        145,236  24,578
R13    b22b7dd     record run        +45.7 s   0         +9.0 s   0         0        145,236  24,578
R14    6436a80     release sign-off  +45.7 s   0         +9.0 s   0         0        145,236  24,578
R15    9f79571     ECO, part of      +30.4 s   0         +9.0 s   0                  145,832
                   sign-off
R16    955e9bf     ECO record run,   +30.4 s   0         +9.0 s   0         0        145,832  24,652
                   goals fail
R17    0f85885     ECO sign-off,     +30.4 s   0         +9.0 s   0         0        145,832  24,652
                   fail (record)
R18    995b6a3     ECO sign-off,     +30.4 s   0         +9.0 s   0         0        145,832  24,652
                   open
R19    d727f80     ECO release       +30.4 s   0         +9.0 s   0         0        145,832  24,652
                   sign-off, pass
R20    9952d98     grade probe and   -69.9 p   -13.77 p                              133,212
                   synthesis
R21    9952d98     grade layout,     +37.5 x   0         +11.4 x                     145,597  24,619
                   pins moved
R22    9fd695c     grade layout      +25.4 x   0         +4.8 x                      144,640  24,646
R23    9fd695c     grade record      +31.6 s   0         +7.7 s             0        144,640  24,646
                   run, pass
R24    8861757     grade release     +31.6 s   0         +7.7 s             0        144,640  24,646
                   sign-off, pass
R25    8861757     1.1 and 1.2       +30.4 s   0         +9.0 s   0         0        145,832  24,652
                   rebuilt, same
R26    a94e1eb     spare flops on    +25.4 x   0         +4.9 x                      146,310  24,827
                   the trees, probe
R27    a94e1eb     metal-only                                                        146,310  24,827
                   rehearsal
R28    a94e1eb     1.4 record run,   +31.6 s   0         +7.0 s             0        146,310  24,827
                   pass
R29    7ad2b84     1.4 release       +31.6 s   0         +7.0 s             0        146,310  24,827
                   sign-off, pass
R30    d109679     1.5 metal-only    +25.4 x   0         +4.9 x                      146,310  24,827
                   change, probes
R31    c032918     1.5 sign-off by   +31.6 s   0         +7.2 s             0        146,310  24,827
                   groups, pass
R32    9f9556b     1.5 record run    +31.6 s   0         +7.2 s                      146,310  24,827
R33    1eda806     1.5 release       +31.6 s   0         +7.2 s             0        146,310  24,827
                   sign-off, pass
R34    98e31a4     1.6 metal-only    +25.4 x   0         +4.9 x                      146,310  24,827
                   change, probes
R35    b0d38d2     1.6 record run,   +31.6 s   0         +6.9 s             0        146,310  24,827
                   pass
R36    fdad120     1.6 release       +31.6 s   0         +6.9 s             0        146,310  24,827
                   sign-off, pass
=====  ==========  ================  ========  ========  =======  ========  =======  =======  ==========

``*`` synthesis estimate; ``g`` at global route; ``x`` the flow's own timing
with extracted parasitics after routing; ``s`` sign-off's own figure. R10
judged R09's build again with ``signoff run --release`` and built nothing.
R11 ran sign-off's rtl check alone on the layout of the packed resampler.
R12 failed on the record check alone, and R13 wrote the record again from
the same layout. R14 signed off release 1.1. R15 is the solve-time ECO on
the 1.1 layout, with a sign-off run that was stopped before it ended. R16
ran the ECO's whole sign-off and wrote its record; it failed on the goal
``nets_rerouted`` alone, which ``signoff/pending`` then listed. R17 is
``make signoff`` from a clean checkout; it failed on the record check
alone, because the second goal's figure had not been recorded, and
``signoff run --record --only frozen,goals`` on its build wrote it. R18 is
``make signoff`` from a clean checkout again, release 1.2's sign-off run,
ended SIGNOFF OPEN on the goal alone, with every other check and every
own check passing. R19 signed off release 1.2 with the release bars, after
the goal was restated on the frozen check's own count. Its figures equal
R18's. Sign-off's own figures are in the records.

R20 to R24 belong to release 1.3, the 1.1 GHz grade, and are timed with
``clk`` at 909 ps. ``p`` marks the grade probe's timing of release 1.2's
final database (R18's build) at 909 ps. R20's cell count is the grade's
synthesis, whose area is given only with the macros (48,369.5 um2). R21 met
909 ps, but 14 pins had moved against 1.2. R22 took its pins from 1.2 and
met 909 ps too. R23 ran the grade's whole sign-off with ``--record`` on
R22's layout, passed, and wrote the grade's figures to ``signoff.csv``.
R24 is ``make signoff`` from a clean checkout of ``8861757`` with the
release bars, the sign-off of release 1.3, on a rebuild of the same layout.
The records give no overflow for the grade's layouts, and no DRC count
before R23, whose figure is sign-off's.

R26 to R29 belong to release 1.4, the 1.1 GHz layout with its spare-cell
pools. R26 measured, in memory, the spare flops on the clock trees (the
figures are those of the layout without them). R27 rehearsed a metal-only
change on the spares and ran the frozen check alone on it. R28 ran 1.4's
whole sign-off with ``--record`` and wrote its figures to ``signoff.csv``,
and R29 is ``make signoff`` from a clean checkout of ``7ad2b84`` with the
release bars, the sign-off of release 1.4, on a byte-identical rebuild.

R30 to R33 belong to release 1.5, the overrun flag built from 1.4's spares
in metal alone. R30 laid out the change list on 1.4's final database, with
its timing probe and the own checks. R31 ran every sign-off check on R30's
layout in two runs of their own (by groups). R32's first whole run from a
clean clone stopped at the sign-off command, which does not record in a
release run, and the record was then written with ``--record`` on the
checks that give the main figures. R33 is ``make signoff`` from a clean
checkout of ``1eda806`` with the release bars, the sign-off of release 1.5.
Its first start stopped on a full build disk while rebuilding 1.3, and a
later start from a fresh clone ended SIGNOFF PASS.

R34 to R36 belong to release 1.6, the late resets built from 1.5's spares
in metal alone. R34 laid out the change list on 1.5's final database, with
its timing probe and the own checks. R35 ran 1.6's whole sign-off with
``--record`` and wrote its figures to ``signoff.csv``, and R36 is ``make
signoff`` from a clean checkout of ``fdad120`` with the release bars.

R25 rebuilt releases 1.1 and 1.2 (``make handoff`` then ``make
eco-handoff``) from a clean clone of ``8861757``, after the constraints took
the period as a parameter and the stage scripts gained the grade's
settings, and compared the results with R19's build byte for byte: the 1.1
and 1.2 final DEFs, 1.2's final netlist, 1.1's abstract, 1.2's SS Liberty
model and the ECO's report (``eco1.txt``) are all identical, so its figures
are R19's. It ran no sign-off (``r25_rebuild_1_2.rst``).

Records: ``r01_first_synthesis.rst``, ``r02_first_placement.rst``,
``r03_timing_fixes.rst``, ``r04_first_route.rst``, ``r05_clean_route.rst``,
``r06_signoff.rst``, ``r07_release_signoff.rst``, ``r08_signoff_pass.rst``,
``r09_release_signoff.rst``, ``r10_release_run.rst``, ``r11_rtl_proof.rst``,
``r12_release_1_1_record_miss.rst``, ``r13_record.rst``,
``r14_release_signoff.rst``, ``r15_eco_layout.rst``, ``r16_eco_record.rst``,
``r17_eco_signoff.rst``, ``r18_eco_signoff.rst``,
``r19_eco_release_signoff.rst``, ``r20_grade_probe.rst``,
``r21_grade_layout.rst``, ``r22_grade_layout.rst``,
``r23_grade_record.rst``, ``r24_grade_release.rst``,
``r25_rebuild_1_2.rst``, ``r26_spares_clock_probe.rst``,
``r27_metal_rehearsal.rst``, ``r28_spares_record.rst``,
``r29_spares_release.rst``, ``r30_metal_change.rst``,
``r31_metal_signoff_groups.rst``, ``r32_metal_record.rst``,
``r33_metal_release.rst``, ``r34_reset_change.rst``,
``r35_reset_record.rst`` and ``r36_reset_release.rst``.
``langen_ffs_floorplan.png`` is the 1.1
layout's floorplan (``make floorplan-image``), ``langen_ffs_eco1.png`` the
ECO's added cells on it (``make eco-image``, R17's build), and
``langen_ffs_1g1_routed.png`` the grade's routed layout (``make
grade-image``, the layout of R22 and R23), and ``langen_ffs_1g1_spares.png``
release 1.4's spare-cell pools on it (``make spares-image``, the layout of
R28), and ``langen_ffs_1g1_eco2.png`` the nets of release 1.5's change over
the 1.4 layout at the west end of the die (``make metal-image``, R30's
layout), and ``langen_ffs_1g1_eco3.png`` the nets and spares of release
1.6's change over the 1.5 layout (``make reset-image``, R34's layout).

``signoff.csv`` holds the main figures of R13 for ``langen_ffs``, of
R16 for ``langen_ffs_eco1`` (``kept_nets_rerouted`` from R17's build), of
R23 for ``langen_ffs_1g1``, of R28 for ``langen_ffs_1g1_spares``, of
R32 for ``langen_ffs_1g1_eco2`` and of R35 for ``langen_ffs_1g1_eco3``,
written by ``signoff run --record``. Sign-off's record check judges later
runs against it. R19 matched all 17 items without writing to it. R24
judged the grade's 14 figures against R23's, R29 release 1.4's against
R28's, R33 release 1.5's against R32's and R36 release 1.6's against
R35's, and each passed on all 16 items.
Before R13 it held R08's figures, which R09
matched in all 16 figures.
