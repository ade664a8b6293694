# The first placed component moves to x = 0 and the rest stays
/^    - .* + PLACED ( [0-9]* [0-9]* ) [NSEFW]* ;$/{
s/+ PLACED ( [0-9]* /+ PLACED ( 0 /
:rest
n
b rest
}
