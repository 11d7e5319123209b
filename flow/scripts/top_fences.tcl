# Fences for the stations in the spine and for the logic of the two ends

source flow/scripts/common.tcl
load_design $::env(OUTPUT_DIR)/2_2_scan_swap.odb
file delete $::env(REPORTS_DIR)/fences.txt

# Spine and ends, from the placed slices
set core [[block] getCoreArea]
set spine_bottom [$core yMin]
set spine_top [$core yMax]
set west [$core xMax]
set east [$core xMin]
set centres {}
foreach inst [macros] {
    set box [$inst getBBox]
    set west [expr {min($west, [$box xMin])}]
    set east [expr {max($east, [$box xMax])}]
    if {[$inst getOrient] eq "MX"} {
        set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
        set spine_top [expr {min($spine_top, [$box yMin])}]
        lappend centres [$box xCenter]
    }
}
set centres [lsort -integer $centres]

set row [[lindex [[block] getRows] 0] getSite]
set site_width [$row getWidth]
set row_height [$row getHeight]
set halo [database_units $::env(SLICE_HALO)]

proc snap {value step origin {up 0}} {
    return [expr {$origin + (($value - $origin + ($up ? $step - 1 : 0)) / $step) * $step}]
}

# Members by name pattern, with the escapes of the netlist reader taken out.
# The patterns are split on blanks, not read as a list, to keep their escapes.
proc members {patterns} {
    set found {}
    foreach inst [[block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern [regexp -all -inline {\S+} $patterns] {
            if {[string match $pattern $name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# One fence over a list of boxes
proc fence {name boxes insts} {
    if {![llength $insts]} {
        report_line fences.txt "$name: no cells named, no fence"
        return
    }
    set region [odb::dbRegion_create [block] $name]
    $region setRegionType INCLUSIVE
    set room 0.0
    set text {}
    foreach box $boxes {
        lassign $box left bottom right top
        odb::dbBox_create $region $left $bottom $right $top
        set room [expr {$room + double($right - $left) * ($top - $bottom)}]
        lappend text [format "x %.3f to %.3f, y %.3f to %.3f um" [microns $left] [microns $right] \
            [microns $bottom] [microns $top]]
    }
    set group [odb::dbGroup_create $region $name]
    set area 0.0
    foreach inst $insts {
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    report_line fences.txt [format "%-9s %4d cells, %6.1f um2, %2.0f%% full, in %s" $name [llength $insts] \
        [microns [microns $area]] [expr {100 * $area / $room}] [join $text { and }]]
}

# Stations
# A station keeps its registers and clock gates on the pair's centre line,
# from where it drives both slices and the next hop.
set bottom [snap [expr {$spine_bottom + $halo}] $row_height [$core yMin] 1]
set top [snap [expr {$spine_top - $halo}] $row_height [$core yMin]]
set half [expr {[database_units $::env(STATION_WIDTH)] / 2}]
set stations {}
foreach inst [members $::env(STATION_INSTANCES)] {
    regexp {\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> pair
    dict lappend stations $pair $inst
}
if {[dict size $stations] != [llength $centres]} {
    error "[dict size $stations] stations by $::env(STATION_INSTANCES) for [llength $centres] pairs"
}
for {set pair 0} {$pair < [llength $centres]} {incr pair} {
    set left [snap [expr {[lindex $centres $pair] - $half}] $site_width [$core xMin]]
    fence station_$pair [list [list $left $bottom [expr {$left + 2 * $half}] $top]] [dict get $stations $pair]
}

# Ends
# The input registers, the APB block and the synchronizers stay in the first
# stretch of the spine, the tag store in the west end and the output register
# at the east end. The west fence takes in a stretch of the spine, so that
# the west logic can spread along the buses as they leave. A fence that ends at the spine's mouth
# piles its cells up against that edge, and one that reaches the first station
# piles them against the station. The routes overflow in either pile.
set middle [expr {($spine_bottom + $spine_top) / 2}]
set half_height [expr {[database_units $::env(END_HEIGHT)] / 2}]
set end_bottom [snap [expr {max([$core yMin], $middle - $half_height)}] $row_height [$core yMin]]
set end_top [snap [expr {min([$core yMax], $middle + $half_height)}] $row_height [$core yMin] 1]
set right [snap [expr {$west - $halo}] $site_width [$core xMin]]
set spine_right [snap [expr {$west + [database_units $::env(WEST_REACH)]}] $site_width [$core xMin]]
fence west [list [list $right $bottom $spine_right $top]] [members $::env(WEST_INSTANCES)]

# The tag store's read multiplexer gathers all its registers and sends one
# entry east. In a fence that reached into the spine it sat at the fence's
# edge there and drew the wires of all 832 registers into 20 um of spine. Its
# own fence keeps the tag store in the west end, where the wires come in over
# the whole height of the end.
fence tag [list [list [$core xMin] $end_bottom $right $end_top]] [members $::env(TAG_INSTANCES)]
set left [snap [expr {$east + $halo}] $site_width [$core xMin] 1]
fence east [list [list $left $end_bottom [$core xMax] $end_top]] [members $::env(EAST_INSTANCES)]

# Gates by their drivers
# Synthesis names the registers after their modules, but most gates get made-up
# names, so the patterns above leave them free. The end logic's gates then
# landed in a strip between the west fence and the first station, and their
# wires to the fence overflowed the routes at its edge. A free gate joins the
# fence whose cells drive all its inputs, and input ports count as the end at
# their edge.
set fence_of {}
foreach group [[block] getGroups] {
    foreach inst [$group getInsts] {
        dict set fence_of [$inst getName] $group
    }
}
set die_middle [[[block] getDieArea] xCenter]
set joined {}
set changed 1
while {$changed} {
    set changed 0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[dict exists $fence_of [$inst getName]] || [$master isBlock] || [$master isSequential]} {
            continue
        }
        set sources {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {![$term isInputSignal] || $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
                continue
            }
            set source free
            foreach driver [$net getITerms] {
                set name [[$driver getInst] getName]
                if {[$driver isOutputSignal] && [dict exists $fence_of $name]} {
                    set source [dict get $fence_of $name]
                }
            }
            foreach port [$net getBTerms] {
                set side [expr {[[$port getBBox] xCenter] < $die_middle ? "west" : "east"}]
                set source [[block] findGroup $side]
            }
            lappend sources $source
        }
        set sources [lsort -unique $sources]
        if {[llength $sources] == 1 && $sources ne "free"} {
            $sources addInst $inst
            dict set fence_of [$inst getName] $sources
            dict incr joined [$sources getName]
            set changed 1
        }
    }
}
foreach name [lsort [dict keys $joined]] {
    report_line fences.txt [format "%-9s %4d gates joined by their drivers" $name [dict get $joined $name]]
}

# Spare cells
# They join no fence, because global placement removes every buffer of a
# fence's group. The fences are inclusive, so a spare may still stand inside.
source flow/scripts/spares.tcl
place_spares fences.txt

save_stage 2_3_fences
