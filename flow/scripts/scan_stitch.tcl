# Scan stitching by location

source flow/scripts/common.tcl
load_design $::env(OUTPUT_DIR)/4_1_global_place.odb

# Scan flops, by their scan-in pin
set flops {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        set box [$inst getBBox]
        lappend flops [list $inst [$box xCenter] [$box yCenter]]
    }
}
set chains $::env(SCAN_CHAINS)
set total [llength $flops]
if {$total < $chains} {
    error "$total scan flops for $chains chains"
}

# The chains take equal shares of the flops in bands from south to north, and
# each band is walked from west to east in columns, up one and down the next,
# so that scan_in sits at the west end and scan_out at the east end.
set column [database_units 5.0]
set flops [lsort -integer -index 2 $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set order {}
    foreach flop [lrange $flops $first $last] {
        lassign $flop inst x y
        set slot [expr {$x / $column}]
        set key [expr {$slot % 2 ? -$y : $y}]
        lappend order [list $inst $slot $key]
    }
    set order [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $order]] {lindex $item 0}]

    # A chain must not end on the first stage of a synchronizer, whose output
    # would then cross into the scan-out path unsynchronized.
    if {$::env(SCAN_NOT_LAST) ne ""} {
        set end [llength $order]
        while {$end > 0 && [string match $::env(SCAN_NOT_LAST) [[lindex $order $end-1] getName]]} {
            incr end -1
        }
        if {$end == 0} {
            error "chain $chain holds only synchronizer stages"
        }
        set order [concat [lrange $order 0 $end-2] [lrange $order $end end] [list [lindex $order $end-1]]]
    }

    # A chain ends on a flop that the reset clears, so that scan_out is known
    # from the reset on. Data flops carry no reset and would leave it unknown.
    if {[info exists ::env(SCAN_LAST)] && $::env(SCAN_LAST) ne ""} {
        set end [llength $order]
        while {$end > 0 && ![string match $::env(SCAN_LAST) [[lindex $order $end-1] getName]]} {
            incr end -1
        }
        if {$end == 0} {
            error "chain $chain holds no flop that matches $::env(SCAN_LAST)"
        }
        set order [concat [lrange $order 0 $end-2] [lrange $order $end end] [list [lindex $order $end-1]]]
    }

    # Scan in
    set port [[block] findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "scan_in\[$chain\]"]
        $port connect $net
    }
    [[lindex $order 0] findITerm SI] disconnect
    [[lindex $order 0] findITerm SI] connect $net

    # Flop to flop
    for {set index 1} {$index < [llength $order]} {incr index} {
        set net [[[lindex $order $index-1] findITerm QN] getNet]
        [[lindex $order $index] findITerm SI] disconnect
        [[lindex $order $index] findITerm SI] connect $net
    }

    # Scan out replaces the constant that held the port low: a tie, maybe
    # behind the port buffer of synthesis
    set port [[block] findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    while {$old ne "NULL" && ![llength [$old getBTerms]] && [llength [$old getITerms]] == 1} {
        set inst [[lindex [$old getITerms] 0] getInst]
        set kind [[$inst getMaster] getName]
        set input NULL
        if {[string match BUF* $kind]} {
            set input [[$inst findITerm A] getNet]
        } elseif {![string match TIE* $kind]} {
            error "scan_out\[$chain\] is driven by [$inst getName] ($kind), not by a constant"
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old
        set old $input
    }
    $port connect [[[lindex $order end] findITerm QN] getNet]
    puts [format "chain %d: %d flops, from %s to %s" $chain [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}

save_stage 4_2_scan_stitch
