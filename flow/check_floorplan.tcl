# Placed design and flow settings against the floorplan and scan targets

source flow/scripts/common.tcl
load_libraries
read_db $::env(OUTPUT_DIR)/4_place.odb

# A file of faults can be laid onto the design first, to see the check fail
if {[info exists ::env(CHECK_FAULTS)] && $::env(CHECK_FAULTS) ne ""} {
    source $::env(CHECK_FAULTS)
}

set faults {}
set lines {}
proc judge {item ok detail} {
    global faults lines
    lappend lines [format "%-4s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $item $detail]
    if {!$ok} {
        lappend faults $item
    }
}

set core [[block] getCoreArea]
set die [[block] getDieArea]
set halo [database_units $::env(MACRO_HALO)]

# Utilization: cells, taps, spares and macros over the core, a little under
# the target
set used 0.0
set spare_area 0.0
set spares 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set used [expr {$used + $area}]
    if {[is_spare $inst]} {
        set spare_area [expr {$spare_area + $area}]
        incr spares
    }
}
set utilization [expr {100 * $used / [$core area]}]
set target $::env(TARGET_UTILIZATION)
judge utilization [expr {$utilization <= $target && $utilization >= $target - 5}] \
    [format "%.1f%% against %s%% after the flow, of which %d spares %.2f%%" $utilization $target \
        $spares [expr {100 * $spare_area / [$core area]}]]

# Banks: order, orientation, flush with the outer edge
set previous [$core xMin]
set order_ok 1
set orient_ok 1
set edge_ok 1
foreach entry $::env(MACRO_ORDER) {
    lassign $entry label pattern orient
    set found [lsearch -all -inline -glob [lmap inst [macros] {$inst getName}] $pattern]
    if {[llength $found] != 1} {
        judge "bank $label" 0 "[llength $found] macros match $pattern"
        continue
    }
    set inst [[block] findInst [lindex $found 0]]
    set box [$inst getBBox]
    if {[$box xMin] < $previous} {
        set order_ok 0
    }
    set previous [$box xMax]
    if {[$inst getOrient] ne $orient} {
        set orient_ok 0
        lappend lines "     bank $label is [$inst getOrient], not $orient"
    }
    if {[$core yMax] - [$box yMax] > $halo + [[[lindex [[block] getRows] 0] getSite] getHeight]} {
        set edge_ok 0
    }
}
judge "bank order" $order_ok "west to east as $::env(MACRO_ORDER)"
judge "bank orientation" $orient_ok "pin edges toward the middle"
judge "bank row" $edge_ok "along the outer edge"

# Keep-outs: no cell within a halo of a bank
set intruders 0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach bank [macros] {
        set keep [$bank getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
            if {$intruders <= 5} {
                lappend lines "     [$inst getName] lies within the halo of [$bank getName]"
            }
        }
    }
}
judge keep-outs [expr {$intruders == 0}] "$intruders cells within $::env(MACRO_HALO) um of a bank"

# Pins: signals on the spine edge, supplies on their layer
set astray 0
foreach term [[block] getBTerms] {
    set supply [expr {[$term getSigType] in {POWER GROUND}}]
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                set ok [expr {$layer eq $::env(PDN_PIN_LAYER)}]
            } else {
                set ok [expr {$layer eq $::env(PIN_LAYER) && [$box yMin] == [$die yMin]}]
            }
            if {!$ok} {
                incr astray
                if {$astray <= 5} {
                    lappend lines "     [$term getName] on $layer at [microns [$box xMin]] [microns [$box yMin]]"
                }
            }
        }
    }
}
judge pins [expr {$astray == 0}] "$astray pin shapes off the spine edge or their layer"

# Scan chains, traced from scan_in to scan_out
# Repair may have put buffers on a chain, so a link is followed through them.
proc buffered {net} {
    set nets [list [$net getName]]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {[$term isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL" && [$out getName] ni $nets} {
                    lappend nets [$out getName]
                    lappend queue $out
                }
            }
        }
    }
    return $nets
}

proc scan_load {net} {
    set found NULL
    foreach name [buffered $net] {
        foreach term [[[block] findNet $name] getITerms] {
            if {[[$term getMTerm] getName] eq "SI"} {
                set found [$term getInst]
            }
        }
    }
    return $found
}

set scan_flops [lmap inst [[block] getInsts] {
    expr {[[$inst getMaster] findMTerm SI] ne "NULL" ? [$inst getName] : [continue]}
}]
set plain [llength [lmap inst [[block] getInsts] {
    expr {[string match DFF* [[$inst getMaster] getName]] && ![is_spare $inst] ? 1 : [continue]}
}]]
set spare_flops [llength [lmap inst [[block] getInsts] {
    expr {[is_spare $inst] && [[$inst getMaster] isSequential] ? 1 : [continue]}
}]]
set seen {}
set lengths {}
set chains_ok 1
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set port [[block] findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set last ""
    while {$net ne "NULL"} {
        set next [scan_load $net]
        if {$next eq "NULL" || [dict exists $seen [$next getName]]} break
        dict set seen [$next getName] $chain
        incr length
        set last [$next getName]
        set net [[$next findITerm QN] getNet]
    }
    set end [[block] findBTerm "scan_out\[$chain\]"]
    set reached [expr {$net ne "NULL" && $end ne "NULL" && [[$end getNet] getName] in [buffered $net]}]
    if {!$reached || $length == 0} {
        set chains_ok 0
        lappend lines "     chain $chain breaks after $length flops"
    }
    if {$::env(SCAN_NOT_LAST) ne "" && [string match $::env(SCAN_NOT_LAST) $last]} {
        set chains_ok 0
        lappend lines "     chain $chain ends on the synchronizer stage $last"
    }
    lappend lengths $length
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
judge "scan chains" [expr {$chains_ok && $spread <= 1}] "lengths $lengths"
judge "scan coverage" [expr {[dict size $seen] == [llength $scan_flops] && $plain == 0}] \
    "[dict size $seen] of [llength $scan_flops] scan flops in chains, $plain plain flops, $spare_flops spare flops left out"

# Routing layers against the specification's limits
set limits [open signoff/$::env(DESIGN).limits.toml]
set text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(\w+)"} $text -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $text -> top_supply_layer
set tech [ord::get_db_tech]
set level [[$tech findLayer $top_layer] getRoutingLevel]
set above 0
foreach net [[block] getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $top_supply_layer] getRoutingLevel]} {
                incr above
            }
        }
    }
}
judge "routing layers" [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer && \
    [[$tech findLayer $::env(PIN_LAYER)] getRoutingLevel] <= $level}] \
    "signals to $::env(MAX_ROUTING_LAYER), pins on $::env(PIN_LAYER), limit $top_layer"
judge "supply layers" [expr {$::env(PDN_PIN_LAYER) eq $top_supply_layer && $above == 0}] \
    "supply pins on $::env(PDN_PIN_LAYER), $above shapes above $top_supply_layer"

set report [open $::env(REPORTS_DIR)/check_floorplan.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {[llength $faults]} {
    file rename -force $::env(REPORTS_DIR)/check_floorplan.txt $::env(REPORTS_DIR)/check_floorplan.failed.txt
    error "floorplan check failed: [join $faults {, }]"
}
