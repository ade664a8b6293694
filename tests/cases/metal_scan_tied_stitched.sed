# The first spare scan flop with its scan enable on a tie looks stitched,
# so the count takes it as one more flop on the chains
0,/^spare_[a-z0-9]*_sdfh[0-9]*\tSDFH[^\t]*\t.*[\t,]SE=spare_[a-z0-9]*_\(lo\|hi\)[0-9]*\(,\|\t\)/s/\([\t,]SE=\)spare_[a-z0-9]*_\(lo\|hi\)[0-9]*\(,\|\t\)/\1scan_en\3/
