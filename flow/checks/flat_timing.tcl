# Flat timing of the strip in one mode and corner, both levels' netlists linked

source flow/scripts/common.tcl

set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set estimated [expr {$::env(TOP_PARASITICS) eq "estimated"}]
set faults {}
set lines {}

proc note {text} {
    global lines
    lappend lines $text
}

proc fault {text} {
    global faults
    lappend faults $text
    note "FAIL $text"
}

# Paths of a report_checks call, each as start, end, slack and whether an
# SRAM pin lies on it. A block that has no slack line stops the check.
proc paths {command} {
    with_output_to_variable text $command
    set found {}
    foreach block [lrange [split [regsub -all {\nStartpoint:} "\n$text" "\x01"] "\x01"] 1 end] {
        if {![regexp {^\s*(\S+)} $block -> start] ||
            ![regexp {\nEndpoint:\s*(\S+)} $block -> end] ||
            ![regexp {\n\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $block -> slack]} {
            error "unparsed path in the output of $command:\n[string range $block 0 400]"
        }
        lappend found [dict create start $start end $end slack $slack \
            sram [regexp {\(fakeram} $block] text "Startpoint:$block"]
    }
    return $found
}

proc by_slack {found} {
    return [lsort -command {apply {{a b} {
        expr {[dict get $a slack] < [dict get $b slack] ? -1 : [dict get $a slack] > [dict get $b slack]}
    }}} $found]
}

proc worst {found} {
    return [lindex [by_slack $found] 0]
}

# Libraries of the corner, SRAMs with their one typical view
define_corners $corner
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# Both levels linked flat
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design $::env(DESIGN)]} {
    error "the netlists of $::env(DESIGN) do not link"
}
set boxes {}
set cells 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    incr cells
    if {[get_property $cell liberty_cell] ne "NULL"} continue
    set name [get_property $cell ref_name]
    set physical 0
    foreach pattern $::env(PHYSICAL_CELLS) {
        if {[string match $pattern $name]} {
            set physical 1
        }
    }
    if {!$physical} {
        dict incr boxes $name
    }
}
if {[dict size $boxes]} {
    error "cells without a timing view: $boxes"
}
set slices [get_cells $::env(SLICE_INSTANCES)]
foreach slice $slices {
    if {![get_property $slice is_hierarchical]} {
        error "[get_full_name $slice] is not linked to the slice's netlist"
    }
}
note "Flat timing of $::env(DESIGN), mode $mode, corner $corner"
note "top: $::env(TOP_NETLIST), $::env(TOP_STAGE)"
note "slices: $::env(SLICE_NETLIST) on [llength $slices] instances, $cells cells in all"

# Parasitics, the slice's once for every instance
read_spef $::env(TOP_SPEF)
foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}
note "parasitics: $::env(TOP_SPEF) ($::env(TOP_PARASITICS)), $::env(SLICE_SPEF) (extracted) under each slice"

# Constraints. Behind the top's tree every clock is propagated and the port
# budgets follow the registers' mean arrival. Before it the clocks are ideal
# at both levels, so the slices' own skew is not counted.
if {$estimated} {
    note "clocks: ideal at both levels, since the top has no clock tree yet"
} else {
    set ::clock_tree_built 1
    note "clocks: propagated from the clk and pclk ports through both levels"
}
strict_queries
read_sdc $::env(SDC_FILE)
if {!$estimated} {
    set_propagated_clock [all_clocks]
}

# A file of faults can be laid onto the design, to see the check fail
if {[info exists ::env(CHECK_FAULTS)] && $::env(CHECK_FAULTS) ne ""} {
    source $::env(CHECK_FAULTS)
    note "faults laid on from $::env(CHECK_FAULTS)"
}

# Every driver with a load annotated. Before the top's tree its clock nets
# have no wires to estimate, and they are timed as ideal anyway.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set object [get_pins -quiet $name]
    if {![llength $object]} {
        set object [get_ports -quiet $name]
    }
    if {![llength $object]} {
        error "unparsed line of the parasitics annotation: $line"
    }
    if {$estimated && [get_property $object is_clock]} continue
    set net [get_nets -quiet -of_objects $object]
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
    lappend missing $name
}
if {[llength $missing]} {
    fault "[llength $missing] drivers without parasitics: [lrange $missing 0 9]"
}

# Every endpoint timed
# Spare flops have their clock pin on a tie, so those pins are taken off the
# list, and a heading with no pin left under it goes too.
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock}
set setup_lines [split $text \n]
set spare_pins [llength [lsearch -all -regexp $setup_lines {^\s+(\S+/)?spare_\S+/CLK\s*$}]]
set setup_lines [lsearch -all -inline -not -regexp $setup_lines {^\s+(\S+/)?spare_\S+/CLK\s*$}]
set kept {}
for {set index 0} {$index < [llength $setup_lines]} {incr index} {
    set line [lindex $setup_lines $index]
    if {[string match Warning:* $line] && ![string match { *} [lindex $setup_lines $index+1]]} continue
    lappend kept $line
}
set text [string trim [join $kept \n]]
note "spare flops' clock pins on their ties: $spare_pins"
if {$text ne ""} {
    fault "untimed endpoints or clock pins:\n[join [lrange [split $text \n] 0 20] \n]"
} else {
    note "unconstrained endpoints: none"
}

# Worst slack over the whole design
set details {}
set summary {}
foreach {side delay} {setup max hold min} {
    set found [paths [list report_checks -path_delay $delay -group_path_count 1 -format full -digits 1]]
    if {![llength $found]} {
        fault "no $side path reported"
        continue
    }
    set path [worst $found]
    set slack [dict get $path slack]
    set tag [expr {[dict get $path sram] ? "  (estimate, SRAM on the path)" : ""}]
    note [format "%-5s worst %+8.1f ps  %s -> %s%s" $side $slack [dict get $path start] [dict get $path end] $tag]
    if {abs($slack - [worst_slack -$delay]) > 0.1} {
        fault "$side: the reported paths disagree with the worst slack [worst_slack -$delay]"
    }
    if {$slack < 0} {
        fault "$side slack $slack ps"
    }
    with_output_to_variable tns [list report_tns -$delay -digits 1]
    if {![regexp {(-?[0-9.]+)\s*$} [string trim $tns] -> total]} {
        error "unparsed total negative slack: $tns"
    }
    note [format "%-5s total negative slack %.1f ps" $side $total]
    lappend details [dict get $path text]
    lappend summary $side $slack
}

# Paths across the slice boundary, into the slices and out of them. The
# clock pins are left out, so only data crosses.
set inputs {}
set outputs {}
foreach pin [get_pins -of_objects $slices] {
    if {[get_property $pin is_clock]} continue
    if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
    } else {
        lappend outputs $pin
    }
}
foreach {way pins} [list into $inputs "out of" $outputs] {
    foreach {side delay} {setup max hold min} {
        set found [paths [list report_checks -path_delay $delay -through $pins \
            -group_path_count 5 -endpoint_path_count 1 -format full -digits 1]]
        if {![llength $found]} {
            fault "no $side path $way the slices"
            continue
        }
        set path [worst $found]
        note [format "%-5s %-6s slices %+8.1f ps  %s -> %s%s" $side $way [dict get $path slack] \
            [dict get $path start] [dict get $path end] [expr {[dict get $path sram] ? "  (estimate, SRAM on the path)" : ""}]]
        foreach other [lrange [by_slack $found] 1 end] {
            note [format "%-5s %-6s slices %+8.1f ps  %s -> %s" "" "" [dict get $other slack] \
                [dict get $other start] [dict get $other end]]
        }
        if {[dict get $path slack] < 0} {
            fault "$side slack [dict get $path slack] ps on a path $way the slices"
        }
        lappend details [dict get $path text]
        lappend summary "$side [lindex $way 0]" [dict get $path slack]
    }
}

# Slice insertion of the top's budgets
# The top's flow counts each slice's budgets from its clock pin plus the mean
# insertion of the slice's registers, which the slice's flow measures alone.
# A value that no longer fits the flat design is stale.
if {!$estimated && $mode eq "func" && $corner eq "SS"} {
    set worst 0.0
    set sums {}
    foreach slice $slices {
        dict set sums [get_full_name $slice] {0.0 0.0 0}
    }
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set slice [string range $name 0 [expr {[string first / $name] - 1}]]
        if {![dict exists $sums $slice]} continue
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
        if {[string match */spare_* [get_full_name $cell]]} continue
        lassign [dict get $sums $slice] early late count
        dict set sums $slice [list [expr {$early + [get_property $pin arrival_min_rise]}] \
            [expr {$late + [get_property $pin arrival_max_rise]}] [incr count]]
    }
    foreach slice $slices {
        set name [get_full_name $slice]
        lassign [dict get $sums $name] early late count
        if {!$count} {
            error "no registers found in $name"
        }
        set clock [get_pins $name/clk]
        set early [expr {$early / $count - [get_property $clock arrival_min_rise]}]
        set late [expr {$late / $count - [get_property $clock arrival_max_rise]}]
        foreach {kind measured} [list EARLY $early LATE $late] {
            set gap [expr {$measured - $::env(SLICE_INSERTION_$kind)}]
            if {abs($gap) > abs($worst)} {
                set worst $gap
            }
        }
        note [format "slice insertion %s: %.1f / %.1f ps early / late, the top's flow took %.1f / %.1f" \
            $name $early $late $::env(SLICE_INSERTION_EARLY) $::env(SLICE_INSERTION_LATE)]
    }
    if {abs($worst) > $::env(SLICE_INSERTION_TOLERANCE)} {
        fault [format "slice insertion stale: off by %+.1f ps, more than %.1f" $worst $::env(SLICE_INSERTION_TOLERANCE)]
    }
}

if {$estimated} {
    note "Every figure is an estimate: the top's wires are estimated from placement."
}
note "Figures on paths through an SRAM are estimates: the SRAMs have a typical view only, derated by 10%."

# Report, the worst paths in full, and one summary line for the table
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
set line [format "%-6s %-3s" $mode $corner]
foreach {name slack} $summary {
    append line [format "  %s %+.1f" $name $slack]
}
append line "  $verdict"
note "summary: $line"
set file [open $::env(FLAT_REPORT) w]
puts $file [join $lines \n]
close $file
set file [open [file rootname $::env(FLAT_REPORT)]_paths.txt w]
puts $file [join $details \n\n]
close $file
puts [join $lines \n]
if {[llength $faults]} {
    error "flat timing failed in mode $mode at $corner: [llength $faults] faults"
}
