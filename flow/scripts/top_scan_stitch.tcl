# Scan stitching of the top's own flops, one chain per clock

source flow/scripts/common.tcl
load_design $::env(OUTPUT_DIR)/4_1_global_place.odb

# Scan flops by clock
# The clock of each flop is found by timing, so that flops behind clock gates
# count with their root clock.
set chains {}
set counted 0
foreach entry $::env(TOP_CHAINS) {
    lassign $entry chain clock
    set flops {}
    foreach inst [get_cells -quiet [all_registers -clock [get_clocks $clock] -cells]] {
        set inst [sta::sta_to_db_inst $inst]
        if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
            set box [$inst getBBox]
            lappend flops [list $inst [$box xCenter] [$box yCenter]]
        }
    }
    if {![llength $flops]} {
        error "no scan flops on $clock for chain $chain"
    }
    dict set chains $chain $flops
    incr counted [llength $flops]
}
set total 0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        incr total
    }
}
if {$counted != $total} {
    error "$counted of $total scan flops fall in the chains of $::env(TOP_CHAINS)"
}

file delete $::env(REPORTS_DIR)/scan.txt
dict for {chain flops} $chains {
    # Each chain is walked from west to east in columns, up one and down the
    # next, so that it starts near scan_in at the west edge.
    set column [database_units 5.0]
    set order {}
    foreach flop $flops {
        lassign $flop inst x y
        set slot [expr {$x / $column}]
        lappend order [list $inst $slot [expr {$slot % 2 ? -$y : $y}]]
    }
    set order [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $order]] {lindex $item 0}]

    # A chain must not end on the first stage of a synchronizer, whose output
    # would then cross into the scan-out path unsynchronized.
    set end [llength $order]
    while {$end > 0 && [string match $::env(SCAN_NOT_LAST) [[lindex $order $end-1] getName]]} {
        incr end -1
    }
    if {$end == 0} {
        error "chain $chain holds only synchronizer stages"
    }
    set order [concat [lrange $order 0 $end-2] [lrange $order $end end] [list [lindex $order $end-1]]]

    # Scan in
    set port [[block] findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "scan_in\[$chain\]"]
        $port connect $net
    }
    if {[llength [$net getITerms]]} {
        error "scan_in\[$chain\] already drives [llength [$net getITerms]] pins"
    }
    [[lindex $order 0] findITerm SI] disconnect
    [[lindex $order 0] findITerm SI] connect $net

    # Flop to flop
    for {set index 1} {$index < [llength $order]} {incr index} {
        set net [[[lindex $order $index-1] findITerm QN] getNet]
        [[lindex $order $index] findITerm SI] disconnect
        [[lindex $order $index] findITerm SI] connect $net
    }

    # Scan out replaces the constant that synthesis left on the port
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
    report_line scan.txt [format "chain %d: %d flops, from %s to %s" $chain [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# Chains through the slices
# Chains 0 to 3 run from scan_in through chain j of every slice in group
# order to scan_out. They are only traced here, through any buffers that
# placement put on them.
set slices [llength [macros]]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    if {[dict exists $chains $chain]} continue
    set net [[[block] findBTerm "scan_in\[$chain\]"] getNet]
    set hops {}
    while {$net ne "NULL"} {
        set sinks [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
        if {[llength $sinks] != 1} break
        set inst [[lindex $sinks 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm Y] getNet]
            continue
        }
        if {![[$inst getMaster] isBlock] || [[[lindex $sinks 0] getMTerm] getName] ne "scan_in\[$chain\]"} break
        regexp {\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> group
        lappend hops $group
        set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
    }
    set groups {}
    for {set group 0} {$group < $slices} {incr group} {
        lappend groups $group
    }
    if {$hops ne $groups || $net eq "NULL" || [[block] findBTerm "scan_out\[$chain\]"] ni [$net getBTerms]} {
        error "chain $chain runs through groups {$hops} and does not reach scan_out\[$chain\]"
    }
    report_line scan.txt [format "chain %d: through the slices of groups %s" $chain [join $hops {, }]]
}

save_stage 4_2_scan_stitch
