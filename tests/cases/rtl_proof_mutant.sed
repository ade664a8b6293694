# A bad input for the RTL-to-RTL proof of make rtl-proof: the resampler's second side stage
# takes lane 0's fractional x for both lanes. The proof must fail on it.
s/side_fx\[s\]\[l\] <= side_fx\[s-1\]\[l\];/side_fx[s][l] <= side_fx[s-1][0];/
