# Faults laid onto a placed slice, each of which the floorplan check must catch

# A bank turned away from the middle
set bank [lindex [lsearch -all -inline -glob [lmap inst [macros] {$inst getName}] *g_level*3*u_bank*] 0]
[[block] findInst $bank] setPlacementStatus PLACED
[[block] findInst $bank] setOrient R0

# A cell pushed against the pin edge of that bank
set box [[[block] findInst $bank] getBBox]
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
        $inst setLocation [expr {[$box xMax] + 100}] [expr {[$box yMin] + 1080}]
        break
    }
}

# A pin moved off the spine edge
set pin [lindex [[[block] findBTerm "key_valid"] getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
set x [$shape xMin]
odb::dbBox_destroy $shape
odb::dbBox_create $pin $layer $x 40000 [expr {$x + 24}] 40500

# A broken chain
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        [$inst findITerm SI] disconnect
        break
    }
}
