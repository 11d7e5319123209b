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

# The wires read from a copy of the DEF in which one wire has lost its end
set damaged [file join [file dirname $::env(BUS_REPORT)] damaged.def]
set source [open $::env(TOP_DEF)]
set copy [open $damaged w]
set cut 0
while {[gets $source line] >= 0} {
    if {!$cut && [regexp {^(\s*NEW M4 \( \d+ \d+ \) \( \d+) \* \)\s*$} $line -> head]} {
        set line $head
        set cut 1
    }
    puts $copy $line
}
close $source
close $copy
set wire_file $damaged
