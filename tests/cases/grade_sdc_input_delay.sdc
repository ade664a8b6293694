# expect: set_input_delay
# The grade's functional constraints with the phase port's input budget also
# moved, from 450 to 420 ps. The grade check must fail on it.
set ::langen_clk_period 909
source constraints/langen_ffs.func.sdc
unset ::langen_clk_period
set_input_delay -clock clk -max 420 [get_ports phs_ready]
