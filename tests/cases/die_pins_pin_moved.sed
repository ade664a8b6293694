# rst_n moved 0.96 um east along the north edge, its order kept
/^    - rst_n /,/;$/ s/( 348396 161418 )/( 349356 161418 )/
