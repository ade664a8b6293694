# langen_ffs 1.1 GHz grade, functional mode (ps, fF): the 1.0 GHz part's
# constraints with their one parameter, the core clock's period, at 909 ps.
# Every other line comes from constraints/langen_ffs.func.sdc, sourced here.
set ::langen_clk_period 909
source constraints/langen_ffs.func.sdc
unset ::langen_clk_period
