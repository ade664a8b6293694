R02 First placement: 161 ps short
=================================

Flow of ``fbb63d5`` on the RTL of ``f28e1ff``. Slow corner, 5% OCV, 30 ps
setup uncertainty, ideal clocks, placement parasitics.

After detailed placement the design had 138,065 cells in a 637.2 x 159.3 um
core at 50.4% utilization, with WNS -161.0 ps and TNS -19.9 ns. Global
placement had been at -186.2 ps.

Every failing path was logic depth in the RTL, not placement:

===========================================  =========  ============
path                                         slack ps   cells
===========================================  =========  ============
``u_xform.div_entry`` to ``u_divide``        -161       23
product (one-cycle 16x12 multiply)
``u_xform`` fixed fifth stage input          -129       28
``u_xform`` round5 (stage six)               -131       23
``u_xform`` shared twiddle multiply          -108       23
``u_ingest.total`` (frame mean)              -97        28
``u_resample`` corner select to differences  -93        26
``u_xform`` pass-mode flag fan-out           -61        buffer tree
``u_phase`` scale fan-out                    -44.5
===========================================  =========  ============

The fixes are in R03.
