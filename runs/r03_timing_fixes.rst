R03 Pipelining for 1 GHz: placement met
=======================================

RTL changes after R02, same flow and constraints.

The divider's multiply became three stages (``DIV_LATENCY`` 2 to 3, with an
assertion in the transform engine that the divider's valid follows it). The
frame-mean accumulator was split into two halves with a late carry. Every
feedback unit of the transform engine registers its output, the fifth-stage
constant multiply is built from two-operand adds, the shared twiddle
multiplier and the rotator get one more stage each, and the pass-mode flags
are copied locally a cycle late (safe, since the mode changes only between
passes with nothing in flight). The resampler registers its four selected
corners, the phase unit keeps one copy of the scale per point, and the reset
synchronizer gained a second output flop that drives only the port ANDs and
the clock-gate forcing.

===========================  ===============  ===============
                             R02              R03
===========================  ===============  ===============
WNS after detailed place     -161.0 ps        +18.6 ps (met)
TNS                          -19.9 ns         0
cells                        138,065          141,574
cell area                    22,784 um2       24,041 um2
utilization                  50.4%            51.7%
bench solve cycles           84,430           84,650
===========================  ===============  ===============

The worst remaining paths are the resampler's interpolation along ``y``
(+18.6 ps), the phase multiply (+19.1 ps) and the fifth-stage output of the
transform engine (+40.2 ps). The bench and every unit bench pass, bit-exact
with the model. The extra stages cost 3,500 cells, mostly flops.
