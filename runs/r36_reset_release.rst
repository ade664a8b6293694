R36: release sign-off of 1.6, pass
==================================

``SIGNOFF_RELEASE=1 SIGNOFF_JOBS=8 make signoff`` from a clean clone of
``fdad120`` with an empty build folder, on 15 cores, in 71 minutes. The
build rebuilt 1.3's, 1.4's and 1.5's final DEFs with the digests of R24,
R29 and R33 (own check ``m2g1_base_as_released``), and 1.6's final DEF
byte for byte as R34 laid it out (sha256 ``19fed86a...`` in both builds).

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 354 s
   PASS  crossings    9 of 9 items passed, 372 s
   PASS  equiv        6 of 6 items passed, 2372 s
   PASS  mutants      2 of 2 items passed, 2821 s
   PASS  rtl          7 of 7 items passed, 3032 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS langen_ffs_1g1_eco3: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The figures equal R35's: setup at SS +31.6 ps, hold at FF +6.9 ps,
204.2 mW on the workload at TT, 146,310 cells, 15 nets rerouted. All
thirteen own checks passed, each bad input failing as it must, among them
the reset-cone check on 1.6's netlist, on 1.5's and on its three faulty
copies. The lock check has nothing to compare in a clone that stands apart
from the project, as in R29 and R33.
