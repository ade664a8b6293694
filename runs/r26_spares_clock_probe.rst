R26: the spare flops on the clock trees, measured
==================================================

``make spares-clock-probe`` on the 1.4 layout as built at commit
``a94e1eb`` (``flow/spares_clock_probe.tcl``). Release 1.4 leaves its 132
spare flops with their clocks on tie cells. The probe measures the other
choice in memory and saves nothing: each spare flop's CLK moves to the
nearest leaf net of its clock (through the clock gates, so a spare shares
its neighbours' gated clock), the changed nets are routed again, the whole
layout is extracted with the flow's rules, and the figures are read again.
The 132 flops went on 48 leaves, two of them ``ring_clk``'s (the ring's
reset pool), 6.6 um from their leaf on average and 47.8 um at most. The route had no violation. The probe took 49 s.

==================================  ===============  ===============  ========
figure                              tied (1.4)       on a tree        change
==================================  ===============  ===============  ========
``clk`` insertion at SS, ps         223.6 to 265.5   223.6 to 266.0   +0.5
``clk`` skew at SS, ps              41.9             42.4             +0.5
``clk`` insertion at FF, ps         148.1 to 175.9   148.1 to 175.9   0.0
``clk`` skew at FF, ps              27.9             27.9             0.0
``ring_clk`` insertion, SS / FF     65.1 to 67.3 /   the same         0.0
                                    39.0 to 41.6
worst hold at SS / FF, ps           24.9 / 4.9       24.9 / 4.9       0.0
worst setup at SS, ps               25.4             25.4             0.0
hold at the spares' neighbours, ps  12.2             11.8             -0.4
power at TT, mW                     360.814          360.990          +0.176
clock network power at TT, mW       14.677           14.722           +0.045
==================================  ===============  ===============  ========

Power here is the layout tool's, at TT with its default activity on every
input and every clock leaf toggling, so it is not the sign-off figure
(204.2 mW on the workload in R24) and the change is an upper bound. The
spare flops themselves took 0.133 mW of it. The other clock pins on the
rerouted leaves moved by -0.8 to +4.2 ps at SS and -1.1 to +3.4 ps at FF.
Hold and setup are the flow's, on its own extraction, and were not
compared with sign-off's.

Both choices cost little. Release 1.4 keeps the tied clocks, so that the
trees stay those that release 1.3 signed off and a change can give a spare
flop whichever clock and gate it needs.
