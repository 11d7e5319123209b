# A copy of the slice with two inserted clock gates at fault, for the gate placement check

read_db $::env(PLACEMENT_DB)
set block [ord::get_db_block]

# A gate moved to the die corner farthest from it
set gate [$block findInst {clockgate$_1}]
set die [$block getDieArea]
set box [$gate getBBox]
set x [expr {[$box xMin] - [$die xMin] < [$die xMax] - [$box xMax] ? [$die xMax] - [$box getDX] : [$die xMin]}]
set y [expr {[$box yMin] - [$die yMin] < [$die yMax] - [$box yMax] ? [$die yMax] - [$box getDY] : [$die yMin]}]
$gate setPlacementStatus PLACED
$gate setLocation $x $y

# A gate taken off its clock tree
[[$block findInst {clockgate$_2}] findITerm GCLK] disconnect

write_db $::env(FAULT_DB)
