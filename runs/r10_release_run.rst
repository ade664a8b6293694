R10 Release run of release 1.0
==============================

``signoff run signoff/langen_ffs.toml --release -j 6 --out
build/signoff/release`` on the build of R09, in the same clone of commit
``16bc7be`` (release 1.0), right after ``make signoff`` ended. It built
nothing and took 69 minutes. A release run takes every check, with no
``--only`` and nothing pending, and its report marks the run as a release.

.. code-block:: text

   SIGNOFF PASS langen_ffs: 30 passed; not applicable: frozen, antenna, levels, faults

Every check gave the figures of R09, and record passed 16 of 16 against
``runs/signoff.csv`` (the figures line, wrapped here):

.. code-block:: text

   figures: bench_solve_cycles=84662 synth_cells=1.3269e+05 die_area_um2=1.0323e+05
   core_area_um2=1.0151e+05 cell_area_um2=24750 wire_length_um=1.1252e+06 power_mw=192.02
   period_ns=1 setup_slack_ns=0.040525 hold_slack_ns=0.008341 timed_endpoints=1.4739e+05
   exceptions=17 excepted_endpoints=291 max_delays_ns=1

The four checks that had nothing to judge give their reasons: the
configuration freezes nothing (no ECO), the kit has no antenna rules, no
macro is a hardened block, and no fault is listed. The notes are those of
R09: DRC on 218 of 1,088 windows, macro paths and macro power as estimates
on the typical-only view, and 2,076 of 109,156 equivalence points on random
cycles.

The own checks were not run again, since the build did not change after
R09's, where all of them passed.
