# expect: macro_order
# The first EIG macro turned to R0, so its pins face the core edge
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [string match -nocase *eig* $name] && [regexp {0\D*$} $name]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
    }
}
