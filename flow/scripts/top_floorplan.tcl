# Strip floorplan: outline, slice pairs, spine, channels and edge pins

source flow/scripts/common.tcl
load_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN)
read_constraints
file delete $::env(REPORTS_DIR)/floorplan.txt

# Kept cells
# The revision ties stay as synthesis left them, wired or not, so that no
# repair moves their loads onto ties of its own.
foreach pattern $::env(KEEP_CELLS) {
    set kept 0
    foreach inst [[block] getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
    if {$kept == 0} {
        error "no cell matches $pattern"
    }
    puts "kept cells: $kept of $pattern"
}

proc round_up {value step} {
    return [expr {(($value + $step - 1) / $step) * $step}]
}

# Slices by group number, two per pair
# Names are matched without the escapes that the netlist reader adds.
set slices {}
foreach inst [macros] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match $::env(SLICE_INSTANCES) $name]} continue
    if {![regexp {\[(\d+)\]} $name -> group]} {
        error "no group number in $name"
    }
    dict set slices $group $inst
}
set pairs [expr {[dict size $slices] / 2}]
if {$pairs == 0 || [dict size $slices] != 2 * $pairs || [dict size $slices] != [llength [macros]]} {
    error "[llength [macros]] blocks, [dict size $slices] of them slices by $::env(SLICE_INSTANCES)"
}
set master [[dict get $slices 0] getMaster]
set slice_width [$master getWidth]
set slice_height [$master getHeight]

# Grid steps
# Slices move in steps of both the site width and the M5 pitch, which keeps
# their M5 pins on the top's tracks in both orientations.
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(SITE)]
    if {$site ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set m5_pitch [[[ord::get_db_tech] findLayer M5] getPitch]
set step $site_width
while {$step % $m5_pitch} {
    incr step $site_width
}
set margin [database_units $::env(CORE_MARGIN)]
if {$margin % $step || $margin % $row_height} {
    error "core margin $::env(CORE_MARGIN) um is off the grid of [microns $step] um and rows"
}

# Outline
# The ends and the spine start at their least sizes. If that misses the
# outline ratio by more than 1%, one of them grows: the spine if the strip is
# too long, the ends if it is too high.
set channel [round_up [database_units $::env(CHANNEL_WIDTH)] $step]
if {$channel > [database_units $::env(CHANNEL_LIMIT)]} {
    error "channels of [microns $channel] um are over the limit of $::env(CHANNEL_LIMIT) um"
}
set end [round_up [database_units $::env(END_WIDTH)] $step]
set spine [round_up [database_units $::env(SPINE_LEAST)] $row_height]
set slices_width [expr {$pairs * $slice_width + ($pairs - 1) * $channel}]
set width [expr {2 * $margin + 2 * $end + $slices_width}]
set height [expr {2 * $margin + 2 * $slice_height + $spine}]
set ratio [expr {double($width) / $height}]
if {abs($ratio - $::env(OUTLINE_RATIO)) > 0.01 * $::env(OUTLINE_RATIO)} {
    if {$ratio > $::env(OUTLINE_RATIO)} {
        set spine [expr {round($width / $::env(OUTLINE_RATIO)) - 2 * $margin - 2 * $slice_height}]
        set spine [expr {round(double($spine) / $row_height) * $row_height}]
    } else {
        set end [expr {(round($::env(OUTLINE_RATIO) * $height) - 2 * $margin - $slices_width) / 2}]
        set end [expr {round(double($end) / $step) * $step}]
    }
}
set width [expr {2 * $margin + 2 * $end + $slices_width}]
set height [expr {2 * $margin + 2 * $slice_height + $spine}]
set ratio [expr {double($width) / $height}]
report_line floorplan.txt [format "die %.3f x %.3f um, ratio %.3f, spine %.3f um, channels %.3f um, ends %.3f um" \
    [microns $width] [microns $height] $ratio [microns $spine] [microns $channel] [microns $end]]
if {abs($ratio - $::env(OUTLINE_RATIO)) > 0.01 * $::env(OUTLINE_RATIO)} {
    error "outline ratio $ratio is more than 1% off $::env(OUTLINE_RATIO)"
}

initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 [microns $width] [microns $height]] \
    -core_area [list [microns $margin] [microns $margin] [microns [expr {$width - $margin}]] [microns [expr {$height - $margin}]]]
source $::env(TRACKS_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Slice pairs
# Pair p holds group 2p to the north at R0 and group 2p + 1 to the south at
# MX, so both turn their pin edge to the spine.
set south_y $margin
set north_y [expr {$margin + $slice_height + $spine}]
for {set pair 0} {$pair < $pairs} {incr pair} {
    set x [expr {$margin + $end + $pair * ($slice_width + $channel)}]
    foreach {group y orient} [list [expr {2 * $pair}] $north_y R0 [expr {2 * $pair + 1}] $south_y MX] {
        set inst [dict get $slices $group]
        place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] \
            -orientation $orient -exact
        $inst setPlacementStatus FIRM
        report_line floorplan.txt [format "pair %d %-16s %s at %9.3f %8.3f" $pair [$inst getName] \
            $orient [microns $x] [microns $y]]
    }
}
check_macros

# Rows and taps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(SLICE_HALO) -halo_width_y $::env(SLICE_HALO)

# Channels
# Soft blockages keep global placement out of the channels between pairs, so
# that they stay free for repeaters. Repair and legalization may still use them.
set spine_bottom [expr {$south_y + $slice_height}]
for {set pair 1} {$pair < $pairs} {incr pair} {
    set right [expr {$margin + $end + $pair * ($slice_width + $channel)}]
    set left [expr {$right - $channel}]
    foreach {bottom top} [list $margin $spine_bottom $north_y [expr {$height - $margin}]] {
        set blockage [odb::dbBlockage_create [block] $left $bottom $right $top]
        $blockage setSoft
    }
}

# Edge pins
# Each edge takes its list of port patterns from north to south at the pin
# pitch, with bus bits from the highest down. The anchor port sits on the
# spine's centre line.
suppress_message PPL 70
set centre [expr {$spine_bottom + $spine / 2}]
set pitch [database_units $::env(PIN_PITCH)]
set layer [[ord::get_db_tech] findLayer $::env(PIN_LAYER)]
set tracks [[[block] findTrackGrid $layer] getGridY]
set placed {}
foreach {edge x} [list WEST 0 EAST $width] {
    set ports {}
    foreach pattern $::env(${edge}_PINS) {
        set found {}
        foreach term [[block] getBTerms] {
            set name [$term getName]
            if {[string match $pattern $name] && $name ni $ports} {
                regexp {\[(\d+)\]$} $name -> bit
                lappend found [list $name [expr {[info exists bit] ? $bit : 0}]]
                unset -nocomplain bit
            }
        }
        if {![llength $found]} {
            error "pin pattern $pattern matches no port"
        }
        lappend ports {*}[lmap item [lsort -integer -decreasing -index 1 $found] {lindex $item 0}]
    }
    set anchor [lsearch -exact $ports $::env(${edge}_ANCHOR)]
    if {$anchor < 0} {
        error "anchor $::env(${edge}_ANCHOR) is not in the [string tolower $edge] pin list"
    }
    set index 0
    foreach port $ports {
        set y [expr {$centre + ($anchor - $index) * $pitch}]
        set y [lindex $tracks [lsearch -integer -sorted -bisect $tracks $y]]
        if {$y eq "" || $y < $margin || $y > $height - $margin} {
            error "[string tolower $edge] pins run off the edge at $port"
        }
        place_pin -pin_name $port -layer $::env(PIN_LAYER) -location [list [microns $x] [microns $y]] \
            -force_to_die_boundary
        lappend placed $port
        incr index
    }
    report_line floorplan.txt [format "%s edge: %d pins from %s to %s" [string tolower $edge] \
        [llength $ports] [lindex $ports 0] [lindex $ports end]]
}
foreach term [[block] getBTerms] {
    if {[$term getSigType] ni {POWER GROUND} && [$term getName] ni $placed} {
        error "[$term getName] has no place on the west or east edge"
    }
}

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supplies floorplan

report_to floorplan.txt {report_design_area}
save_stage 2_1_floorplan
