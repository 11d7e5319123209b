# Clock tree, timing repair behind it and legal placement

source flow/scripts/common.tcl
load_corners
read_db $::env(OUTPUT_DIR)/4_place.odb
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# Bank clock gates off the clock
# Each bank is clocked through a clock gate of its own beside its clock pin.
# The tree builder would put the banks on a macro tree of their own and clock
# them well ahead of the registers, which costs hold buffers on every bank
# input. The gates are hung on the register tree instead, once it stands.
set bank_clocks {}
foreach pin [get_pins -of_objects [get_cells * -filter "is_memory==1"] -filter "is_clock==1"] {
    set term [sta::sta_to_db_pin $pin]
    set gate [[[$term getNet] getFirstOutput] getInst]
    if {![get_property [sta::db_inst_to_sta $gate] is_clock_gate]} {
        error "bank clock pin [get_full_name $pin] is not driven by a clock gate"
    }
    set gate_clock [sta::sta_to_db_pin [get_pins -of_objects [sta::db_inst_to_sta $gate] -filter "is_clock==1"]]
    $gate_clock disconnect
    $gate setLocation {*}[lrange [$term getAvgXY] 1 2]
    lappend bank_clocks [list $gate_clock $term]
}

# Tree
# Buffers only, so that every net of the tree carries the clock upright and
# any branch can feed a bank.
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -no_inverters

# Clock input buffer at the pin
# The tree builder can put its root buffer far into the core. Flat timing
# reads the slice's own parasitics but leaves the net from the clock pin
# unannotated, so the slice's insertion view and flat timing would part by
# that wire's delay. A small buffer at the pin takes the wire inside, and it
# loads the pin as lightly as the root buffer of 1.4.1 did, so the insertion
# hardly depends on how strongly the top drives the pin.
set clock_pin [[block] findBTerm $::env(CLOCK_PORT)]
set pin_net [$clock_pin getNet]
set root_loads [$pin_net getITerms]
set master [[ord::get_db] findMaster $::env(CLOCK_INPUT_BUFFER)]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
        dict set input_ends [$mterm getIoType] [$mterm getName]
    }
}
set input_buffer [odb::dbInst_create [block] $master clkbuf_pin_$::env(CLOCK_PORT)]
lassign [$clock_pin getFirstPinLocation] found pin_x pin_y
set core [[block] getCoreArea]
set width [[$input_buffer getBBox] getDX]
set height [[$input_buffer getBBox] getDY]
$input_buffer setLocation [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}] \
    [expr {min(max($pin_y, [$core yMin]), [$core yMax] - $height)}]
$input_buffer setPlacementStatus PLACED
set tree_net [odb::dbNet_create [block] clknet_pin_$::env(CLOCK_PORT)]
$tree_net setSigType CLOCK
foreach term $root_loads {
    $term disconnect
    $term connect $tree_net
}
[$input_buffer findITerm [dict get $input_ends INPUT]] connect $pin_net
[$input_buffer findITerm [dict get $input_ends OUTPUT]] connect $tree_net
global_connect
puts "clock input buffer at [microns [lindex [$input_buffer getLocation] 0]] [microns [lindex [$input_buffer getLocation] 1]] um\
    ahead of [llength $root_loads] tree pins"

# Bank clock buffers
# A bank clock pin loads 25 fF, as much as 60 registers, and the clock gate
# cannot drive it within the clock slew limit, so each bank gets a buffer of
# its own between the gate and the pin. The gate hangs on a branch of the tree
# (a net that feeds only tree buffers, so the registers' slew stays), the one
# nearby that clocks the bank nearest the registers' mean arrival. The delay
# through the gate, the buffer and their wires is timed on the few branches
# that look best by their own arrival.
proc ungated {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![get_property [sta::db_inst_to_sta [$driver getInst]] is_buffer]} {
            return 0
        }
        set net [[lindex [lmap term [[$driver getInst] getITerms] {
            expr {[$term isInputSignal] ? $term : [continue]}
        }] 0] getNet]
    }
    return 1
}

proc arrival {term} {
    return [get_property [sta::db_to_sta_pin $term] arrival_max_rise]
}

proc distance {net term} {
    lassign [$term getAvgXY] found x y
    set shortest ""
    foreach other [$net getITerms] {
        if {![get_property [sta::db_inst_to_sta [$other getInst]] is_buffer]} continue
        lassign [$other getAvgXY] found ox oy
        set length [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$shortest eq "" || $length < $shortest} {
            set shortest $length
        }
    }
    return $shortest
}

set branches {}
foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" || ![ungated $net]} continue
    set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    if {[llength $loads] && [llength [lmap term $loads {
        expr {[get_property [sta::db_inst_to_sta [$term getInst]] is_buffer] ? [continue] : $term}
    }]] == 0} {
        lappend branches $net
    }
}

set sum 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
    if {[is_spare [sta::sta_to_db_inst $cell]]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
}
set mean [expr {$sum / $count}]

set master [[ord::get_db] findMaster $::env(BANK_CLOCK_BUFFER)]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
        dict set ends [$mterm getIoType] [$mterm getName]
    }
}
set reach [database_units $::env(BANK_CLOCK_REACH)]
foreach item $bank_clocks {
    lassign $item input term
    set bank [[$term getInst] getName]
    set name clkbuf_bank_[regsub -all {[^A-Za-z0-9]+} [string map {.u_bank.u_ram ""} $bank] _]
    set gated [$term getNet]
    $gated setSigType CLOCK
    $term disconnect
    set buffer [odb::dbInst_create [block] $master $name]
    $buffer setLocation {*}[lrange [$term getAvgXY] 1 2]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm [dict get $ends INPUT]] connect $gated
    set net [odb::dbNet_create [block] clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm [dict get $ends OUTPUT]] connect $net
    $term connect $net
    global_connect

    set near [lsort -real -index 1 [lmap branch $branches {list $branch [distance $branch $input]}]]
    $input connect [lindex $near 0 0]
    estimate_parasitics -placement
    set delay [expr {[arrival $term] - [arrival [[lindex $near 0 0] getFirstOutput]]}]
    set ranked {}
    foreach candidate $near {
        lassign $candidate branch length
        if {$length > $reach && [llength $ranked]} break
        lappend ranked [list $branch [expr {abs([arrival [$branch getFirstOutput]] + $delay - $mean)}]]
    }
    set best ""
    foreach candidate [lrange [lsort -real -index 1 $ranked] 0 3] {
        $input disconnect
        $input connect [lindex $candidate 0]
        estimate_parasitics -placement
        set error [expr {abs([arrival $term] - $mean)}]
        if {$best eq "" || $error < [lindex $best 1]} {
            set best [list [lindex $candidate 0] $error]
        }
    }
    $input disconnect
    $input connect [lindex $best 0]
    estimate_parasitics -placement
    puts [format "bank clock %s on %s, %.1f um away, at %.1f ps against a mean of %.1f" \
        $bank [[lindex $best 0] getName] [microns [distance [lindex $best 0] $input]] [arrival $term] $mean]
}

# Scan chains in tree order
source flow/scripts/scan_order.tcl
set flops [lmap inst [[block] getInsts] {
    expr {[$inst findITerm SI] ne "NULL" && ![is_spare $inst] ? $inst : [continue]}
}]
set order [scan_tree_order $flops]
set total [llength $order]
set chains {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set part [lrange $order [expr {$chain * $total / $::env(SCAN_CHAINS)}] \
        [expr {($chain + 1) * $total / $::env(SCAN_CHAINS) - 1}]]
    if {$::env(SCAN_NOT_LAST) ne ""} {
        set part [scan_chain_end $part $::env(SCAN_NOT_LAST) 0]
    }
    if {$::env(SCAN_LAST) ne ""} {
        set part [scan_chain_end $part $::env(SCAN_LAST) 1]
    }
    lappend chains $chain $part
}
file delete $::env(REPORTS_DIR)/scan_order.txt
scan_stitch_chains $chains scan_order.txt

# The new links and the runs to the ports can be long, so they are buffered
# for slew and load before timing repair sees them.
estimate_parasitics -placement
repair_design

# Budgets behind the tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
refresh_budgets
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
set reports cts.txt
file delete $::env(REPORTS_DIR)/$reports
foreach corner {SS TT FF} {
    report_line $reports "corner $corner"
    report_to $reports [list report_clock_latency -scenes $corner -digits 1]
    report_to $reports [list report_clock_skew -scenes $corner -digits 1]
}
report_to $reports {report_worst_slack -max -digits 1}
report_to $reports {report_worst_slack -min -digits 1}
report_to $reports {report_tns -digits 1}
report_to $reports {report_checks -path_delay max -group_path_count 5 -format end -digits 1}
report_to $reports {report_checks -path_delay min -group_path_count 5 -format end -digits 1}
report_to $reports {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_to $reports {report_design_area}
report_utilization $reports
report_clock_tree $reports

save_stage 5_1_cts
