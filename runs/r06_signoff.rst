R06 Sign-off of the frozen RTL
==============================

RTL freeze ``1e27ffc``; layout by ``make handoff`` from the same commit;
``signoff run signoff/langen_ffs.toml -j 4`` (``make signoff`` runs the same
command after the hand-off views and own checks). The run was started on
the working build, not from a clean checkout.

Layout: 146,232 cells, 24,730 um2 of standard cells, core 637.2 x 159.3 um.
Detailed routing left no violation. The ECO stage found nothing to repair.

Sign-off results (the items printed when this record was written):

=============  ======  =====================================================
check          result  figure or item
=============  ======  =====================================================
lock           pass
rebuilt        pass    IR feed points equal the layout's
design         pass
size           pass    synthesized cells under 1.5 x 96,000
structure      pass
placement      pass
grid           pass
coverage       pass    99.2% lines, 99.1% branches (bench figures)
bench          pass    ten runs
equiv          pass    scan_en held at 0
crossings      pass    the reset synchronizers now have one fan-out per stage
macros         pass
lvs            pass    metal and vias traced to every pin (ASAP7 has no deck)
electrical     pass
parasitics     pass
corners        pass
power          pass    estimate: typical-only macro views, 3 mW a macro
exceptions     pass
constrained    pass
clocks         pass    built tree, clock slew, registers at ports near the
                       mean arrival
sdc            pass
slack          fail    hold/shift/FF: -2.3 ps, ``scan_in[8]`` to
                       ``u_ring.edges[1]/SI``, 1 of 73,610 endpoints
=============  ======  =====================================================

Timing by mode and corner, from sign-off's own extraction:

=======  ======  ==========  =========
mode     corner  setup WNS   hold WNS
=======  ======  ==========  =========
func     SS      +51.6 ps    +30.0 ps
func     TT      +232.7 ps   +19.8 ps
func     FF      +299.5 ps   +0.1 ps
shift    SS      +740.2 ps   +10.3 ps
shift    TT      +827.3 ps   +3.2 ps
shift    FF      +876.1 ps   -2.3 ps
=======  ======  ==========  =========

When this record was written, ir, drc, routing, gatesim, mutants, rtl, goals
and record had not finished, so they are unchecked on this layout. Sign-off's
IR node file for VDD was complete and its lowest node reads 697.6 mV of
700 mV, a drop of 0.34%; the verdict and VSS were still running.

The one miss is the ring chain's scan input. The ring region put the chain's
first flop beside its pin, so the data path is one input buffer (18 ps), and
that flop's clock arrives 6 ps after the reference pin that the port budget
counts from. The flow repairs hold in the functional mode only, where
``scan_in`` has a 7 ns bound, so the shift-mode hold was never repaired.
Fix, for the next layout: a hold repair with the shift-mode constraints in
the ECO stage, or one delay cell on ``scan_in[8]``, as a scripted ECO.

The worst functional hold at FF (+0.1 ps) is at a WKB macro's write-data
pin, where the macro's typical-only view sets the hold time, so that margin
is an estimate.

Own checks on this layout: clock report (insertion 297.0 to 347.4 ps at SS,
180.1 to 209.6 ps at FF; skew 50.4 and 29.5 ps; ``ring_clk`` 75 ps), three
WKA macros leading their registers by 14.1 to 15.6 ps at FF against the
plan's 12 ps, hold cells 1.18% of the standard-cell area, no SLVT cell, and
the scan flush through all nine chains. CI from a clean clone of
``1e27ffc``: 10 passed, 0 failed, in 27 minutes.
