# The base chain list with one flop of chain 5 renamed: the traced chain
# no longer matches it
# expect: chain 5
s/cur_cycles\\\[9\\\]/cur_cycles\\[99\\]/
