R33: release sign-off of 1.5, pass
==================================

``SIGNOFF_RELEASE=1 SIGNOFF_JOBS=8 make signoff`` from a clean clone of
``1eda806`` with an empty build folder, on 15 cores. The first start stopped
while it rebuilt release 1.3's ECO stage, because the build disk was full:

.. code-block:: text

   [ERROR RCX-0171] cannot write build/g1g1/backend/reports/eco.spef: No space left on device (os error 28)
   signoff: the 1.4 layout did not reach its hand-off files

Old clean-clone build folders were removed, and the run was started again
from a fresh clone on a new machine. That start ran in 64 minutes, 51 of
them in the sign-off command. It
rebuilt 1.3's and 1.4's final DEFs with R24's and R29's digests, and 1.5's
final DEF with sha256 ``735ada4c...``, as R32's clean build had:

.. code-block:: text

   PASS base: build/g1g1/backend/final.def matches release 1.3 (R24), sha256 afef75290a7eb289...
   PASS base: build/s1g1/backend/final.def matches release 1.4 (R29), sha256 ffd2ef1e691f2c2c...
   PASS  frozen       10 of 10 items passed, 334 s
   PASS  equiv        6 of 6 items passed, 595 s
   PASS  slack        42 of 42 items passed, 657 s
   PASS  mutants      2 of 2 items passed, 2494 s
   PASS  rtl          7 of 7 items passed, 3059 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS langen_ffs_1g1_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The figures equal R31's and R32's: setup at SS +31.6 ps, hold at FF
+7.2 ps, 204.2 mW on the workload at TT, 146,310 cells. All twelve own
checks passed, each bad input failing as it must. The lock check has
nothing to compare in a clone that stands apart from the project, as in
R29.
