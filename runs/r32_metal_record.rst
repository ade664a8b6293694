R32: the 1.5 figures recorded
=============================

The first whole run, ``SIGNOFF_RELEASE=1 SIGNOFF_RECORD=1 SIGNOFF_JOBS=8
make signoff`` from a clean clone of ``9f9556b`` with an empty build folder,
rebuilt 1.3, 1.4 and 1.5 and passed every own check, but the sign-off
command refused the pair of options:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Its 1.5 final DEF and synthesized netlist were byte-identical to R30's
(sha256 ``735ada4c...`` and ``9041b4c3...``). The record was then written in
a run of its own on the R30 build, with the checks that give the main
figures: ``signoff run signoff/langen_ffs_1g1_eco2.toml --record --only
bench,placement,exceptions,slack,sdc,constrained,power,size,routing -j 8``
(30 minutes). Every check run passed and the record wrote 14 figures to
``runs/signoff.csv``:

.. code-block:: text

   figures: bench_solve_cycles=84655 synth_cells=1.3427e+05 die_area_um2=1.0323e+05 core_area_um2=1.0151e+05 cell_area_um2=24827 wire_length_um=1.0969e+06 power_mw=204.17 period_ns=0.909 setup_slack_ns=0.031623 hold_slack_ns=0.007188 timed_endpoints=1.4773e+05 exceptions=17 excepted_endpoints=359 max_delays_ns=0.909

The goals in the configuration were set from the plan (the specification,
section Overrun flag in metal) before R31, the first sign-off of the
change, and were not changed after it. CI passed on ``9f9556b`` beside the
clean clone's run: 20 passed, 0 failed, in 17 minutes 4 seconds.
