# Floorplan: die, bank row, keep-outs, taps and spine-edge pins

source flow/scripts/common.tcl
load_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN)
read_constraints
file delete $::env(REPORTS_DIR)/floorplan.txt

# Die and rows
set width $::env(DIE_WIDTH)
set height $::env(DIE_HEIGHT)
set margin $::env(CORE_MARGIN)
initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(TRACKS_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set core [[block] getCoreArea]
set row [[lindex [[block] getRows] 0] getSite]
set site_width [$row getWidth]
set row_height [$row getHeight]
set halo [database_units $::env(MACRO_HALO)]

# Bank row
# The banks stand along the outer edge in the order of the search. Each turns
# its pin edge toward the middle of the slice, where the broadcast, the collect
# and the write bus pull the stage logic, and its channel lies on that side.
set banks {}
set bank_width 0
foreach entry $::env(MACRO_ORDER) {
    lassign $entry label pattern orient
    set found {}
    foreach inst [macros] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "bank $label: [llength $found] macros match $pattern"
    }
    lappend banks $label [list [lindex $found 0] $orient]
    incr bank_width [[[lindex $found 0] getMaster] getWidth]
}
if {[dict size $banks] != [llength [macros]]} {
    error "[llength [macros]] macros, [dict size $banks] of them ordered"
}

# Equal channels, one beside the pin edge of each bank. The end banks stand
# flush with the ends of the core, which leaves no sliver of rows beside them.
set spare [expr {[$core dx] - $bank_width}]
set channel [expr {$spare / [dict size $banks]}]
if {$channel < 4 * $halo} {
    error "channels of [microns $channel] um leave no room for the stages"
}

# The pins of the banks sit on M4 tracks (48 nm from the die origin) and the
# rows are 270 nm, so the bank bottoms go to a multiple of both. The die height
# is chosen so that the banks end under the core top by less than a halo and a
# row, which leaves no sliver of rows above them.
set track [database_units 0.048]
set step $row_height
while {$step % $track || [$core yMin] % $step} {
    incr step $row_height
    if {$step > 100 * $row_height} {
        error "core margin [microns [$core yMin]] um is off the grid of rows and M4 tracks"
    }
}
set x [$core xMin]
set count 0
dict for {label bank} $banks {
    lassign $bank inst orient
    set master [$inst getMaster]
    incr count
    if {$orient eq "MY"} {
        set left $x
    } else {
        set left [expr {$x + $channel}]
    }
    if {$count == [dict size $banks] && $orient ne "MY"} {
        set left [expr {[$core xMax] - [$master getWidth]}]
    }
    set left [expr {[$core xMin] + (($left - [$core xMin]) / $site_width) * $site_width}]
    set bottom [expr {[$core yMax] - [$master getHeight]}]
    set bottom [expr {($bottom / $step) * $step}]
    if {[$core yMax] - $bottom - [$master getHeight] >= $halo + $row_height} {
        error "rows are left above bank $label: change the die height"
    }
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    set x [expr {$x + $channel + [$master getWidth]}]
    dict set anchor $label [expr {($x - $channel - [$master getWidth] + $x) / 2}]
    puts [format "bank %-5s %-40s %s at %8.3f %8.3f" $label [$inst getName] $orient [microns $left] [microns $bottom]]
}
dict set anchor west [$core xMin]
dict set anchor east [$core xMax]
check_macros

# Keep-outs and taps
# Rows are cut one halo around each bank, so no cell can sit against its pins.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Spine-edge pins
# Each group is laid out at the pin pitch around its anchor, then a sweep from
# west to east pushes groups apart where they would overlap.
suppress_message PPL 70
set pitch [database_units $::env(PIN_PITCH)]
set wanted {}
foreach entry $::env(PIN_ORDER) {
    lassign $entry label names
    set side [string index $label end]
    if {$side in {< >}} {
        set label [string range $label 0 end-1]
    }
    set ports {}
    foreach name $names {
        if {[regexp {^(.+)\[(\d+):(\d+)\]$} $name -> bus high low]} {
            for {set bit $high} {$bit >= $low} {incr bit -1} {
                lappend ports "$bus\[$bit\]"
            }
        } else {
            lappend ports $name
        }
    }
    set span [expr {([llength $ports] - 1) * $pitch}]
    set start [dict get $anchor $label]
    if {$side eq "<"} {
        set start [expr {$start - $span - $pitch}]
    } elseif {$side ne ">" || [llength $ports] == 1} {
        set start [expr {$start - $span / 2}]
    } else {
        set start [expr {$start + $pitch}]
    }
    foreach port $ports {
        if {[[block] findBTerm $port] eq "NULL"} {
            error "pin order names $port, which the design lacks"
        }
        lappend wanted [list $port $start]
        incr start $pitch
    }
}

set layer [[ord::get_db_tech] findLayer $::env(PIN_LAYER)]
set tracks [[[block] findTrackGrid $layer] getGridX]
set last [expr {[$core xMin] - $pitch}]
foreach item $wanted {
    lassign $item port x
    set x [expr {max($x, $last + $pitch)}]
    set x [lindex $tracks [expr {[lsearch -integer -sorted -bisect $tracks [expr {$x - 1}]] + 1}]]
    if {$x eq "" || $x > [$core xMax]} {
        error "pins run past the east end of the core at $port"
    }
    place_pin -pin_name $port -layer $::env(PIN_LAYER) -location [list [microns $x] 0] -force_to_die_boundary
    set last $x
}
foreach term [[block] getBTerms] {
    if {[lsearch -exact -index 0 $wanted [$term getName]] < 0} {
        error "[$term getName] has no place in the pin order"
    }
}

# Spare cells
source flow/scripts/spares.tcl
place_spares floorplan.txt

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supplies floorplan

report_to floorplan.txt {report_design_area}
save_stage 2_1_floorplan
