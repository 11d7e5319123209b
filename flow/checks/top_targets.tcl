# The strip against its floorplan, pin, layer and Vt targets

source flow/scripts/common.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SLICE_LEF)] {
    read_lef $lef
}
read_def $::env(TOP_DEF)

# A file of faults can be laid onto the strip first, to see the check fail
if {[info exists ::env(CHECK_FAULTS)] && $::env(CHECK_FAULTS) ne ""} {
    source $::env(CHECK_FAULTS)
}

set faults {}
set lines [list "Targets of $::env(DESIGN), $::env(TOP_STAGE) ($::env(TOP_DEF))"]
proc judge {item ok detail} {
    global faults lines
    lappend lines [format "%-4s %-12s %s" [expr {$ok ? "pass" : "FAIL"}] $item $detail]
    if {!$ok} {
        lappend faults $item
    }
}

proc plain {name} {
    return [regsub -all {\\(.)} $name {\1}]
}

set die [[block] getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]

# Outline, 5:1 within 1%
set ratio [expr {$width / $height}]
judge outline [expr {abs($ratio / 5.0 - 1.0) <= 0.01}] \
    [format "%.2f x %.2f um, %.3f:1 against 5:1 within 1%%" $width $height $ratio]

# Slices by group, the north one of pair i is group 2i
set slices {}
foreach inst [macros] {
    if {[string match $::env(SLICE_INSTANCES) [$inst getName]] || [string match $::env(SLICE_INSTANCES) [plain [$inst getName]]]} {
        regexp {\[(\d+)\]} [plain [$inst getName]] -> group
        dict set slices $group $inst
    }
}
set groups [lsort -integer [dict keys $slices]]
if {![llength $groups] || [llength $groups] % 2} {
    error "[llength $groups] slices found by $::env(SLICE_INSTANCES)"
}

# Orientation: north at R0 above the spine, south at MX below it
set wrong {}
foreach group $groups {
    set inst [dict get $slices $group]
    set want [expr {$group % 2 ? "MX" : "R0"}]
    if {[$inst getOrient] ne $want} {
        lappend wrong "group $group is [$inst getOrient]"
    }
    if {$group % 2 == 0 && [[$inst getBBox] yMin] < [[[dict get $slices [expr {$group + 1}]] getBBox] yMax]} {
        lappend wrong "group $group is not north of group [expr {$group + 1}]"
    }
}
judge orientation [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? [join $wrong ", "] : "[llength $groups] slices, north R0 and south MX"}]

# Channels between pairs, at most 10 um
set widths {}
set pairs [expr {[llength $groups] / 2}]
for {set pair 0} {$pair < $pairs - 1} {incr pair} {
    set east_edge 0
    set west_edge [$die xMax]
    foreach group [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
        set east_edge [expr {max($east_edge, [[[dict get $slices $group] getBBox] xMax])}]
    }
    foreach group [list [expr {2 * $pair + 2}] [expr {2 * $pair + 3}]] {
        set west_edge [expr {min($west_edge, [[[dict get $slices $group] getBBox] xMin])}]
    }
    lappend widths [microns [expr {$west_edge - $east_edge}]]
}
set channels_ok 1
foreach channel $widths {
    if {$channel <= 0 || $channel > 10.0} {
        set channels_ok 0
    }
}
judge channels $channels_ok "[join [lmap channel $widths {format %.2f $channel}] {, }] um, at most 10"

# Pins: key, clocks, resets, APB and scan in on the west edge, results and
# scan out on the east edge, none on the long edges
set west_ports {clk rst_n pclk presetn key_* apb_* scan_en scan_in*}
set east_ports {res_* scan_out*}
set astray {}
set counts {west 0 east 0}
foreach port [[block] getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    set want ""
    foreach {side patterns} [list west $west_ports east $east_ports] {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set want $side
            }
        }
    }
    set pins [$port getBPins]
    if {![llength $pins]} {
        lappend astray "$name has no pin"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set side [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "off the short edges"}]
            if {$side ne $want} {
                lappend astray "$name [expr {$want eq "" ? "is not planned" : "is $side, not $want"}]"
            } else {
                dict incr counts $side
            }
        }
    }
}
judge pins [expr {![llength $astray]}] \
    "[dict get $counts west] west, [dict get $counts east] east[expr {[llength $astray] ? ", [join [lrange $astray 0 4] {, }]" : ""}]"

# Routing layers, from the specification's limits: signals up to the top
# layer, the supply mesh on the two layers above it and nothing higher
set limits [open signoff/$::env(DESIGN).limits.toml]
set text [read $limits]
close $limits
if {![regexp {top_layer\s*=\s*"(\w+)"} $text -> top_layer] ||
    ![regexp {top_supply_layer\s*=\s*"(\w+)"} $text -> top_supply_layer]} {
    error "no routing limits in signoff/$::env(DESIGN).limits.toml"
}
set tech [ord::get_db_tech]
set signal_limit [[$tech findLayer $top_layer] getRoutingLevel]
set supply_limit [[$tech findLayer $top_supply_layer] getRoutingLevel]

set signal_layers {}
set channel [open $::env(TOP_DEF)]
set inside 0
while {[gets $channel line] >= 0} {
    if {!$inside} {
        set inside [regexp {^NETS\s} $line]
        continue
    }
    if {[regexp {^END NETS} $line]} break
    foreach {all layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)} $line] {
        dict set signal_layers $layer 1
    }
}
close $channel
set high {}
foreach layer [dict keys $signal_layers] {
    if {[[$tech findLayer $layer] getRoutingLevel] > $signal_limit} {
        lappend high $layer
    }
}
set setting_ok [expr {[[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel] <= $signal_limit}]
if {$::env(TOP_STAGE) eq "routed" && ![dict size $signal_layers]} {
    judge "signal layers" 0 "the routed DEF has no signal wires"
} else {
    judge "signal layers" [expr {$setting_ok && ![llength $high]}] [format "%s, router limit %s, limit %s%s" \
        [expr {[dict size $signal_layers] ? [join [lsort -dictionary [dict keys $signal_layers]] " "] : "not routed"}] \
        $::env(MAX_ROUTING_LAYER) $top_layer [expr {[llength $high] ? ", above it: $high" : ""}]]
}

set supply_layers {}
foreach net [[block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] ne "NULL"} {
                dict set supply_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
set mesh [lmap layer [dict keys $supply_layers] {
    expr {[[$tech findLayer $layer] getRoutingLevel] > $signal_limit ? $layer : [continue]}
}]
set above [lmap layer [dict keys $supply_layers] {
    expr {[[$tech findLayer $layer] getRoutingLevel] > $supply_limit ? $layer : [continue]}
}]
set wanted [lmap layer [$tech getLayers] {
    expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $signal_limit && [$layer getRoutingLevel] <= $supply_limit ? [$layer getName] : [continue]}
}]
set missing [lmap layer $wanted {expr {$layer in $mesh ? [continue] : $layer}}]
judge "supply mesh" [expr {![llength $missing] && ![llength $above]}] \
    "[join [lsort -dictionary $mesh] { }] above $top_layer[expr {[llength $missing] ? ", missing $missing" : ""}][expr {[llength $above] ? ", above $top_supply_layer: $above" : ""}]"

# SLVT share over every cell of the strip, each slice counted once for each
# instance. Taps, fill and macros are no cells here.
proc flavour {master counts} {
    upvar $counts tally
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
        dict incr tally $flavour
    } else {
        dict incr tally other
    }
}

set top_counts {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $::env(PHYSICAL_CELLS)} continue
    flavour [$master getName] top_counts
}
set slice_counts {}
set channel [open $::env(SLICE_DEF)]
set inside 0
while {[gets $channel line] >= 0} {
    if {!$inside} {
        set inside [regexp {^COMPONENTS\s} $line]
        continue
    }
    if {[regexp {^END COMPONENTS} $line]} break
    if {[regexp {^\s*-\s+\S+\s+(\S+)} $line -> master] && $master ni $::env(PHYSICAL_CELLS) && ![string match fakeram* $master]} {
        flavour $master slice_counts
    }
}
close $channel
if {![dict size $slice_counts]} {
    error "no cells read from $::env(SLICE_DEF)"
}
set totals {}
foreach key {R L SL other} {
    foreach counts [list $top_counts $slice_counts] copies [list 1 [llength $groups]] {
        if {[dict exists $counts $key]} {
            dict incr totals $key [expr {$copies * [dict get $counts $key]}]
        } else {
            dict incr totals $key 0
        }
    }
}
set cells [tcl::mathop::+ {*}[dict values $totals]]
set share [expr {100.0 * [dict get $totals SL] / $cells}]
judge SLVT [expr {$share <= 25.0 && [dict get $totals other] == 0}] [format \
    "%.1f%% of %d cells, at most 25%% (RVT %d, LVT %d, SLVT %d, other %d; top %d, slice %d each)" \
    $share $cells [dict get $totals R] [dict get $totals L] [dict get $totals SL] [dict get $totals other] \
    [tcl::mathop::+ {*}[dict values $top_counts]] [tcl::mathop::+ {*}[dict values $slice_counts]]]

set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
lappend lines "targets: $verdict"
set file [open $::env(TARGET_REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {[llength $faults]} {
    error "target checks failed: [join $faults {, }]"
}
