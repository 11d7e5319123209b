# Faults laid onto the placed strip, each of which the bus plan must catch

# Ten key registers of pair 2 pulled to the east end, far from their hop
set east [expr {[[[block] getDieArea] xMax] - 30000}]
foreach inst [[block] getInsts] {
    if {[string match {pair\\\[2\\\].station.key_data\\\[1?\\\]*} [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setLocation $east $y
    }
}
estimate_parasitics -placement

# The tag registers of pair 3 lost from the station
foreach inst [[block] getInsts] {
    if {[string match {pair\\\[3\\\].station.tag*} [$inst getName]]} {
        $inst rename [string map {station.tag station.spare_tag} [$inst getName]]
    }
}
