R35: sign-off of 1.6 with its record, pass
==========================================

``SIGNOFF_RECORD=1 SIGNOFF_JOBS=8 make signoff`` in the working tree at
commit ``b0d38d2`` on R34's layout (the record writes ``runs/signoff.csv``,
so it cannot run with the release bars). The reset-cone check and its bad
inputs were those of commit ``788a1c3``, which the own check read when it
ran. Every check passed:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 386 s
   PASS  crossings    9 of 9 items passed, 435 s
   PASS  slack        42 of 42 items passed, 750 s
   PASS  equiv        6 of 6 items passed, 2271 s
   PASS  mutants      2 of 2 items passed, 2717 s
   PASS  rtl          7 of 7 items passed, 3200 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS langen_ffs_1g1_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

============================  ============================  ============================
figure                        1.5 (R33)                     1.6 (R35)
============================  ============================  ============================
setup func, SS / TT / FF      +31.6 / +189.7 / +238.7 ps    +31.6 / +189.7 / +238.4 ps
hold, SS / TT / FF            +30.3 / +17.4 / +7.2 ps       +30.3 / +17.4 / +6.9 ps
registers (equiv)             35,523                        35,525
nets rerouted (goal)          71 (80)                       15 (27)
power, IR drop VDD            204.2 mW, 0.43%               204.2 mW, 0.43%
============================  ============================  ============================

The worst hold is 1.5's path from ``tgt_data[6]`` into ``u_ingest.beat[6]``
at FF, 0.3 ps tighter; no new path is the worst in any corner. The frozen
check read 0 changes on every item, M8, M9, V7 and V8 included, and the
15 rerouted nets are the 15 that the change touched. Mutants: the same
three survivors as release 1.5. All thirteen own checks passed.
