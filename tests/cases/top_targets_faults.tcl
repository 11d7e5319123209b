# Faults laid onto the placed strip, each of which the target checks must catch

# A key pin moved onto the north edge
set die [[block] getDieArea]
set pin [lindex [[[block] findBTerm "key_data\[7\]"] getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
odb::dbBox_destroy $shape
odb::dbBox_create $pin $layer 500000 [expr {[$die yMax] - 100}] 500100 [$die yMax]

# A south slice turned to R0
set slice [[block] findInst {group\[3\].slice}]
$slice setPlacementStatus PLACED
$slice setOrient R0

# The last pair moved 5 um east, which widens its channel past the limit
foreach group {6 7} {
    set slice [[block] findInst "group\\\[$group\\\].slice"]
    $slice setPlacementStatus PLACED
    lassign [$slice getLocation] x y
    $slice setLocation [expr {$x + 5000}] $y
}
