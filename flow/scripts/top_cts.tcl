# Clock trunk, branches and taps of the strip, tree below the taps, repair

source flow/scripts/top_common.tcl
load_top_corners
read_db $::env(OUTPUT_DIR)/4_place.odb
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set reports cts.txt
file delete $::env(REPORTS_DIR)/$reports

# Strip geometry from the slices
# The spine's centre line runs between the south slices (MX) and the north
# ones (R0). Each pair's tap stands on it below the pair's two clock pins.
set spine_bottom 0
set spine_top [[[block] getDieArea] yMax]
set pairs {}
foreach inst [macros] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
        set spine_top [expr {min($spine_top, [$box yMin])}]
    }
    lassign [[$inst findITerm clk] getAvgXY] found x y
    dict lappend pairs [$box xMin] [list $inst $x [$box xMin] [$box xMax]]
}
set centre [expr {($spine_bottom + $spine_top) / 2}]
set taps {}
foreach left [lsort -integer [dict keys $pairs]] {
    lassign [lindex [dict get $pairs $left] 0] inst x xmin xmax
    lappend taps [list pair_[llength $taps] $x $xmin $xmax]
}
if {[llength $taps] != 4} {
    error "[llength $taps] slice pairs, the trunk is laid out for four"
}

# Clock sinks by tap
# Every pin on the clock port's net goes to the tap of the pair above or
# below it, or to the tap of its end of the strip. Pins between two pairs go
# to the nearer one.
set port [[block] findBTerm clk]
set root [$port getNet]
set port_x [[$port getBBox] xCenter]
set port_y [[$port getBBox] yCenter]
set first_left [lindex $taps 0 2]
set last_right [lindex $taps end 3]
set sinks {}
foreach term [$root getITerms] {
    lassign [$term getAvgXY] found x y
    if {$x < $first_left} {
        set name west
    } elseif {$x > $last_right} {
        set name east
    } else {
        set name ""
        set best ""
        foreach tap $taps {
            lassign $tap tap_name tap_x
            if {$best eq "" || abs($x - $tap_x) < $best} {
                set best [expr {abs($x - $tap_x)}]
                set name $tap_name
            }
        }
    }
    dict lappend sinks $name [list $term $x $y]
}

# End taps at the centre of their sinks
foreach end {west east} {
    if {![dict exists $sinks $end]} {
        error "no clock sinks at the $end end"
    }
    set sum 0.0
    foreach sink [dict get $sinks $end] {
        set sum [expr {$sum + [lindex $sink 1]}]
    }
    lappend taps [list $end [expr {round($sum / [llength [dict get $sinks $end]])}]]
}

# Trunk buffers
# Each buffer is placed on the centre line and fixed after legalization, so
# that repair never moves it. Its output net carries the clock on, under a
# name of its own: a net named like an instance lost its parasitics in the
# sign-off timing, which then read the trunk as bare pins.
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set step [database_units $::env(CLOCK_TRUNK_STEP)]
set trunk_buffers {}

proc trunk_buffer {name input x y} {
    set inst [odb::dbInst_create [block] $::trunk_master $name]
    set width [$::trunk_master getWidth]
    set height [$::trunk_master getHeight]
    $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create [block] ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    lappend ::trunk_buffers $inst
    return $net
}

# A run of buffers from x0 to x1 on the centre line, one every step or less,
# the last one at x1. Runs of equal length get equal buffers and spacing.
proc trunk_run {name input x0 x1} {
    set count [expr {max(1, int(ceil(abs($x1 - $x0) / double($::step))))}]
    for {set index 1} {$index <= $count} {incr index} {
        set x [expr {$x0 + ($x1 - $x0) * $index / $count}]
        set input [trunk_buffer ${name}_$index $input $x $::centre]
    }
    return $input
}

# Trunk from the west edge to the middle of the strip, branches from there
# east and west to a point between the two pairs of each half, and matched
# runs from each branch point to each of its pairs. A pair gets two runs, one
# to its slice clock pins and one to the top's own sinks, so that the builder
# never pads the top's registers to meet the slices' insertion delay. The end
# taps hang on the outer branch points.
set middle [expr {([lindex $taps 1 1] + [lindex $taps 2 1]) / 2}]
set west_branch [expr {([lindex $taps 0 1] + [lindex $taps 1 1]) / 2}]
set east_branch [expr {([lindex $taps 2 1] + [lindex $taps 3 1]) / 2}]
set trunk [trunk_buffer clk_root $root [expr {$port_x + [database_units 2.0]}] $port_y]
set trunk [trunk_run clk_trunk $trunk $port_x $middle]
set west [trunk_run clk_branch_west $trunk $middle $west_branch]
set east [trunk_run clk_branch_east $trunk $middle $east_branch]
set tap_nets {}
set slice_nets {}
foreach tap $taps {
    lassign $tap name x
    set branch [expr {$x < $middle ? $west : $east}]
    set branch_x [expr {$x < $middle ? $west_branch : $east_branch}]
    dict set tap_nets $name [trunk_run clk_tap_$name $branch $branch_x $x]
    if {[string match pair_* $name]} {
        dict set slice_nets $name [trunk_run clk_slices_$name $branch $branch_x $x]
    }
}

# Sinks onto their taps
dict for {name list} $sinks {
    set count 0
    foreach sink $list {
        set term [lindex $sink 0]
        set net [dict get $tap_nets $name]
        if {[[[$term getInst] getMaster] isBlock]} {
            set net [dict get $slice_nets $name]
        }
        $term disconnect
        $term connect $net
        incr count
    }
    report_line $reports [format "tap %-7s %4d sinks" $name $count]
}
report_line $reports [format "trunk: %d buffers of %s, middle at x %.1f um, branch points at %.1f and %.1f um" \
    [llength $trunk_buffers] $::env(CLOCK_TRUNK_BUFFER) [microns $middle] [microns $west_branch] [microns $east_branch]]

# Trunk legal and fixed
detailed_placement
foreach inst $trunk_buffers {
    $inst setPlacementStatus FIRM
}

# Trees below the taps
# The builder gets the tap nets, the nets behind every clock gate and the
# pclk port's net. A gated net that is not listed gets no tree.
set gated {}
foreach inst [[block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
        lappend gated [$net getName]
    }
}
set built [concat [lmap net [dict values $tap_nets] {$net getName}] $gated [[[[block] findBTerm pclk] getNet] getName]]
estimate_parasitics -placement

# These trees span one station or one end, so their nets get no double
# spacing. With it, their upper levels were the only global routes over
# capacity, where the supply stacks' M6 pads leave too few tracks for it.
clock_tree_synthesis -clk_nets $built -max_skew $::env(CTS_MAX_SKEW) -no_inverters -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_top_clock_tree $reports

# Balance
# The builder balances each net that it was given on its own, and counts a
# clock gate's pin as a register. Every subtree is padded here to the latest
# one, the slice clock pins counting with the slices' own insertion delay.
balance_clock_tree [list $west $east] $reports
estimate_parasitics -placement
report_top_clock_tree $reports

# Scan chains of the top's own registers in tree order, one chain a clock
source flow/scripts/scan_order.tcl
set chains {}
set counted 0
foreach entry $::env(TOP_CHAINS) {
    lassign $entry chain clock
    set flops {}
    foreach cell [get_cells -quiet [all_registers -clock [get_clocks $clock] -cells]] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst findITerm SI] ne "NULL" && ![is_spare $inst]} {
            lappend flops $inst
        }
    }
    set order [scan_chain_end [scan_tree_order $flops] $::env(SCAN_NOT_LAST) 0]
    lappend chains $chain $order
    incr counted [llength $order]
}
set total [llength [lmap inst [[block] getInsts] {
    expr {[$inst findITerm SI] ne "NULL" && ![is_spare $inst] ? $inst : [continue]}
}]]
if {$counted != $total} {
    error "$counted of $total scan flops fall in the chains of $::env(TOP_CHAINS)"
}
file delete $::env(REPORTS_DIR)/scan_order.txt
scan_stitch_chains $chains scan_order.txt

# The jumps between taps run up to a station's width, so the new links are
# buffered for slew and load before timing repair sees them.
estimate_parasitics -placement
repair_design
estimate_parasitics -placement

# Budgets behind the tree
set ::clock_tree_built 1
refresh_top_budgets
estimate_parasitics -placement

# Repair at the slow and fast corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
global_connect
check_supplies place

# Reports
estimate_parasitics -placement
report_top_clock_tree $reports
foreach corner {SS FF} {
    report_line $reports "corner $corner"
    report_to $reports [list report_checks -path_delay max -scenes $corner -group_path_count 5 -format end -digits 1]
    report_to $reports [list report_checks -path_delay min -scenes $corner -group_path_count 5 -format end -digits 1]
}
report_to $reports {report_worst_slack -max -digits 1}
report_to $reports {report_worst_slack -min -digits 1}
report_to $reports {report_tns -digits 1}
report_to $reports {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_to $reports {report_design_area}
report_utilization $reports

save_stage 5_1_cts
