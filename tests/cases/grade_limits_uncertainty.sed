# The grade's limits with clk's setup uncertainty also cut, from 30 to 20 ps
/^name = "clk"$/,/^uncertainty_ns/ s/^uncertainty_ns = \[0.008, 0.030\]$/uncertainty_ns = [0.008, 0.020]/
