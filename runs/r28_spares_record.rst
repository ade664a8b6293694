R28: whole sign-off of release 1.4 with the record, SIGNOFF PASS
================================================================

``SIGNOFF_RECORD=1 SIGNOFF_JOBS=8 make signoff`` in the working tree at
commit ``a94e1eb`` (documents aside), with release 1.3's layout already
built in ``build/g1g1`` (final DEF sha256 ``afef7529...``, as in R24). The
target built the pools and the 1.4 layout in ``build/s1g1``, ran ``signoff
run signoff/langen_ffs_1g1_spares.toml --record -j 8`` and then every own
check. It took 71 minutes, and the sign-off run's last check (drc) ended at
3,962 s.

The spare stage's log:

.. code-block:: text

   spares: 89 pools of class g, radius 35.0 um (planned at 30.0)
   spares: 32 pools of class f, radius 60.0 um (planned at 55.0)
   spares: 123 pools, 1392 spare cells, 278 tie cells, 181.5 um2
   spares: every spare within 7.06 um of its pool's centre
   spares: 0 routing violations, 0 antenna violations
   eco round 1: nothing to repair

Verdict
-------

.. code-block:: text

   SIGNOFF PASS langen_ffs_1g1_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   Own checks:
     PASS s1g1_base_as_released
     PASS s1g1_utilization
     PASS s1g1_utilization_case
     PASS s1g1_clock_report
     PASS s1g1_hold_cells
     PASS s1g1_slvt_share
     PASS s1g1_scan_flush
     PASS s1g1_pool
     PASS s1g1_units_and_four_state_reset

Record was not applicable because ``--record`` wrote the 14 figures to
``runs/signoff.csv`` instead of comparing them. Lock passed with the note
that the configuration includes no locked limits file, since it includes
the grade's, as 1.3's does.

Some of the checks, from ``report.json``:

===========  ========  =======  ==============================================
check        items     seconds  note
===========  ========  =======  ==============================================
equiv        6 of 6    357      the spares' netlist against the grade's
                                synthesis, with ``scan_en`` at 0
frozen       9 of 9    555      ports, pins, pin order, outline, placement,
                                logic, netlist, clock trees: 0 changes each
goals        7 of 7    0        cells added 1,670 (at most 1,690), removed,
                                moved, resized 0 (0), nets rerouted 354 (544)
slack        42 of 42  846      1.3's worst paths, hold at FF +7.0 ps
power        4 of 4    2,069    204.2 mW, leakage 2.697 mW
ir           2 of 2    2,882    0.43% on VDD, 0.42% on VSS
routing      6 of 6    3,720    0 of 155,126 nets open, 0 violations
drc          3 of 3    3,962    164,406 markers in 16 rules that stock blocks
                                break too, not judged (164,061 in R24)
===========  ========  =======  ==============================================

The release note 1.4 gives the figures beside 1.3's. The own pool check
read the distances below (worst over each class's kinds, um):

.. code-block:: text

    group            g <= 35   f <= 60   r <= 20
    u_ingest            31.3      55.6         -
    u_warp              31.1      51.2         -
    u_resample          30.8      49.5         -
    u_xform             31.3      56.5         -
    u_divide            30.4      52.4         -
    u_phase             30.9      46.6         -
    u_seq               31.2      49.6         -
    u_ring              30.0      33.2         -
    u_bank_eig          30.8      55.7         -
    u_bank_wka          30.1      46.9         -
    u_bank_tgt          29.4      55.5         -
    u_bank_wkb          31.6      53.8         -
    u_bank_hgt          30.6      52.7         -
    all cells           32.0      56.5         -
    ports               31.1      55.9         -
    u_rst_core             -         -      11.1
    u_rst_ring             -         -       2.1
    check_spares: all passed

Not run: CI, and the release bars, which a run from a clean checkout of the
commit that holds this record's figures must bring.
