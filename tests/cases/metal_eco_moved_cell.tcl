# expect: cells added or changed
# The rehearsal's changes, and one 1.3 cell moved four sites east, which the
# metal-only stage must refuse
source tests/cases/metal_eco_rehearsal.tcl
set moved [$block findInst _147325_]
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + 216}] $y
