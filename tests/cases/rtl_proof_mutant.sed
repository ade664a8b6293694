# A bad input for tools/eqcheck_rtl.sh: the resampler's second side stage
# takes lane 0's fractional x for both lanes. The proof must fail on it.
s/side_fx\[s\]\[l\] <= side_fx\[s-1\]\[l\];/side_fx[s][l] <= side_fx[s-1][0];/
