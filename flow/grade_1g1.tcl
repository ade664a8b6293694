# The 1.1 GHz grade of langen_ffs: the settings that differ from the 1.0 GHz
# part's (flow/config.tcl, which sources this file when FLOW_GRADE is 1g1).
# The outline, pins, macro places and grid settings stay the part's, so that
# the grade drops into the same place.

# Constraints: the part's, with the core clock at 909 ps
set sdc_name langen_ffs_1g1

# Setup repair may give logic cells the SLVT flavor of the clock tree. At
# 909 ps the paths that miss on release 1.2's layout are logic-bound (15 to
# 25 gates, 600 to 790 ps of cells, under 50 ps of wire), in LVT and RVT;
# SLVT takes 0.80 to 0.85 of LVT's delay, and the specification allows 28%
# of the cells in it. Design and hold repair keep to LVT and RVT.
set setup_vts [list {*}$vt_flavors $clock_vt]

# Drop-in: the signal pins as release 1.2's final layout holds them, from the
# committed extract of its die and pins (make grade-die-pins). The supply
# pins come from the same grid settings.
set pin_def signoff/langen_ffs_1g2_die_pins.def
