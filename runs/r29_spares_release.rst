R29: release 1.4 signed off from a clean checkout, SIGNOFF PASS
===============================================================

``SIGNOFF_RELEASE=1 SIGNOFF_JOBS=8 make signoff`` in a fresh clone of
``7ad2b84`` with an empty build folder, started at 07:42 UTC. The target
applied the patches to a copy, synthesized and laid out release 1.3 in
``build/g1g1``, planned and added the pools in ``build/s1g1``, wrote the
hand-off views, ran ``signoff run signoff/langen_ffs_1g1_spares.toml
--release -j 8`` and then every own check. It took 77 minutes, and the
sign-off run's last check (rtl) ended at 3,633 s. A CI run shared the
machine for its first 15 minutes.

.. code-block:: text

   SIGNOFF PASS langen_ffs_1g1_spares: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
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

``report.json`` has ``release`` true. The record check judged the run
against R28's 14 figures and passed on all 16 items. Lock had nothing to
compare in the clean clone, which has no locked copy beside it, and
``signoff lock`` passes in the working tree.

The rebuild is byte for byte the layouts of R24 and R28:

.. code-block:: text

   afef75290a7eb289ce81ac364a0ee91ab712ec87c9deb949165112c46ef818a2  build/g1g1/backend/final.def  (1.3, as in R24)
   ffd2ef1e691f2c2c521b0faa0e0a9b0c723be5ac8341ce1f787792ad171127b5  build/s1g1/backend/final.def  (1.4, as in R28)

Every sign-off figure equals R28's, the rtl check's simulation time aside,
so the release note's figures hold for this run: setup +31.6 ps at SS and
909 ps, hold +30.3 / +16.0 / +7.0 ps at SS / TT / FF in both modes, 204.2 mW,
IR drop 0.43%, 0 routing and DRC violations in the judged rules, and the
frozen figures 1,670 cells added, none removed, moved or resized, and 354
nets rerouted, within their goals.

CI on the same commit
---------------------

``.ci/run`` in another fresh clone of ``7ad2b84`` with an empty ``HOME``,
beside the first 15 minutes of this run: ``16 passed, 0 failed`` in 14
minutes 48 seconds, package installs included.
