# expect: pools
# Pool g00 loses its NAND2 and nothing else is fixed
/^    - spare_g00_nand20 /d

# Declared component count, one less
/^COMPONENTS [0-9]* ;$/{
s/ ;$//
:borrow
s/0\(_*\)$/_\1/
t borrow
s/9\(_*\)$/8\1/
t fill
s/8\(_*\)$/7\1/
t fill
s/7\(_*\)$/6\1/
t fill
s/6\(_*\)$/5\1/
t fill
s/5\(_*\)$/4\1/
t fill
s/4\(_*\)$/3\1/
t fill
s/3\(_*\)$/2\1/
t fill
s/2\(_*\)$/1\1/
t fill
s/1\(_*\)$/0\1/
:fill
s/_/9/g
s/^COMPONENTS 0\([0-9]\)/COMPONENTS \1/
s/$/ ;/
}
