R31: sign-off of the R30 layout, by groups
==========================================

``signoff run signoff/langen_ffs_1g1_eco2.toml`` on R30's layout and on the
patched copy at commit ``c032918``, in two runs with their own folders: the
layout and logic checks (``--only size,equiv,rtl,structure,crossings,frozen,
placement,macros,grid,routing,antenna,drc,lvs,corners,parasitics,slack,
clocks,electrical,sdc,constrained,exceptions,goals -j 8``, 40 minutes) and
the function, power and IR checks (``--only lock,design,bench,coverage,
mutants,gatesim,power,ir -j 8``, 39 minutes). Every check run passed but
one goal, ``bench_max_solve_cycles``, whose figure comes from the bench,
which the first run left out. The goals were those of the plan, set before
this run.

===========  ========  ==============================================
check        items     note
===========  ========  ==============================================
equiv        6 of 6    35,523 registers against the patched copy's
                       synthesis, the three spares among them
rtl          7 of 7    the same against the patched RTL
crossings    9 of 9    83 crossings, the sent flag's by its own entry
frozen       10 of 10  ports, pins, pin order, outline, placement,
                       base layers and M8, M9, V7, V8: 0 changes each
goals        6 of 7    cells added, removed, moved, resized 0; nets
                       rerouted 71 (at most 80)
slack        42 of 42  setup func SS +31.6 ps (1.4's path), shift SS
                       +624.1 ps on the new crossing path
bench        16 of 16  12 runs, ``+test=overrun`` among them
mutants      2 of 2    29 of 30 caught, control 18 of 20
power        4 of 4    204.2 mW on the workload at TT
ir           2 of 2    0.43% on VDD, 0.42% on VSS
drc          3 of 3    0 violations
===========  ========  ==============================================

The shift mode's worst setup moved from 1.4's +637.5 ps to +624.1 ps at SS,
on the path from ``status_err_overrun`` (``spare_f01_sdfh3``) to its ring
copy (``spare_f01_sdfh0``), which the 909 ps ``set_max_delay`` between the
clocks bounds in both modes. Not run: the own checks on the sign-off
verdict, rebuilt, levels and faults, and the record, which R32 ran.
