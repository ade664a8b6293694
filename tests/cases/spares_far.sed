# expect: distance
# The only XNOR2 of pool f00 (south-west corner) moves into fill at the east end of its row
/^    - spare_f00_xnor20 /s/( -\{0,1\}[0-9]* -\{0,1\}[0-9]* ) [NSEFW]* ;$/( 636768 19440 ) N ;/
