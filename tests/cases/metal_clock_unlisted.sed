# The record claims one more spare flop on a clock than the layout has
$a\
spare_f00_sdfh0/CLK spare_f00_lo0 -> clknet_unlisted
