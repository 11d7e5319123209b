# Shared steps of the top's scripts behind the placement

source flow/scripts/common.tcl

# Sign-off corners, each with the slices' own view of that corner
proc load_top_corners {} {
    define_corners SS TT FF
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    set views [list SS $::env(SLOW_LIBS) $::env(MACRO_LIBS) \
        TT $::env(TYPICAL_LIBS) $::env(MACRO_LIBS_TT) \
        FF $::env(FAST_LIBS) $::env(MACRO_LIBS_FF)]
    foreach {corner libs slice} $views {
        foreach lib [concat $libs $slice] {
            read_liberty -corner $corner $lib
        }
    }
}

# A stage behind the clock tree, as load_built_design for the slice
proc load_top_built_design {database} {
    load_top_corners
    read_db $database
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}

# Port budgets against the built tree, and the slices' own budgets
proc refresh_top_budgets {} {
    refresh_budgets
    source $::env(SLICE_BUDGET_SDC)
}

# Mean of the clock arrivals at a list of pins in one corner
proc mean_arrival {pins corner} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set time [clock_arrival $pin $corner]
        if {$time ne ""} {
            set sum [expr {$sum + $time}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : ""}]
}

# Clock tree of the strip, clock by clock: mean register arrival, the port
# registers' worst distance from it and the worst clock slew at a register,
# then the mean arrival of clk along the strip by 100 um and at each slice
proc report_top_clock_tree {name} {
    set ports {}
    foreach inst [port_registers {clk pclk scan_en}] {
        dict set ports [get_full_name [sta::db_inst_to_sta $inst]] 1
    }
    foreach clock {clk pclk} {
        set pins {}
        set port_pins {}
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_clock_gate] || [get_property $cell is_macro]} continue
            lappend pins $pin
            if {[dict exists $ports [get_full_name $cell]]} {
                lappend port_pins $pin
            }
        }
        report_line $name [format "%s: %d registers, %d on port paths" $clock [llength $pins] [llength $port_pins]]
        foreach corner {SS TT FF} {
            set mean [mean_arrival $pins $corner]
            set worst 0.0
            set where ""
            foreach pin $port_pins {
                set gap [expr {[clock_arrival $pin $corner] - $mean}]
                if {abs($gap) > abs($worst)} {
                    set worst $gap
                    set where [get_full_name $pin]
                }
            }
            set slew [tcl::mathfunc::max {*}[lmap pin $pins {clock_slew $pin $corner}]]
            report_line $name [format "  %s: mean %.1f ps, port registers at most %+.1f from it (%s), clock slew at most %.1f ps" \
                $corner $mean $worst $where $slew]
        }
    }

    # Along the strip
    set groups {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_clock_gate]} continue
        set inst [sta::sta_to_db_inst $cell]
        set x [microns [lindex [$inst getLocation] 0]]
        if {[[$inst getMaster] isBlock]} {
            dict lappend groups slices $pin
        } else {
            dict lappend groups [expr {int($x / 100) * 100}] $pin
        }
    }
    foreach corner {SS TT FF} {
        set line "  $corner by x (um): "
        foreach key [lsort -integer [lsearch -all -inline -not [dict keys $groups] slices]] {
            append line [format "%d %.0f, " $key [mean_arrival [dict get $groups $key] $corner]]
        }
        set slice_times [lmap pin [dict get $groups slices] {format %.0f [clock_arrival $pin $corner]}]
        append line "slice clock pins [join $slice_times { }]"
        report_line $name $line
    }
}

# Slice insertion delay in one corner, from the slices' Liberty: midway
# between the earliest and the latest clock path inside, at the pin's slew
proc slice_insertion {lib slew} {
    set file [open $lib]
    set text [read $file]
    close $file
    if {![regexp {pin\("clk"\)(.*?)\n    pin\(} $text -> pin]} {
        error "$lib has no clk pin"
    }
    set times {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        if {![regexp "timing_type : $kind;.*?template_(\\d+)\\).*?values\\(\"(\[^\"\]+)\"\\)" $pin -> template values]} {
            error "$lib gives no $kind at clk"
        }
        regexp "lu_table_template\\(template_$template\\) \{.*?index_1\\(\"(\[^\"\]+)\"\\)" $text -> index
        set slews [split $index ,]
        set values [split $values ,]
        set time [lindex $values end]
        for {set i 1} {$i < [llength $slews]} {incr i} {
            if {$slew <= [lindex $slews $i]} {
                set low [lindex $slews $i-1]
                set high [lindex $slews $i]
                set share [expr {($slew - $low) / ($high - $low)}]
                set time [expr {[lindex $values $i-1] + $share * ([lindex $values $i] - [lindex $values $i-1])}]
                break
            }
        }
        lappend times $time
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

proc clock_slew {pin corner} {
    with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
    set slew 0.0
    foreach {all fastest slowest} [regexp -all -inline {([0-9.]+):([0-9.]+)} $text] {
        set slew [expr {max($slew, $slowest)}]
    }
    return $slew
}

proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getNet]
        }
    }
    return NULL
}

# Latest arrival at the slow corner of every register and slice clock pin
# below each clock pin of a net, the slices' counting with their insertion
# delay. Kept by pin in ::clock_latest, each buffer or clock gate pin with the
# output net it drives in ::clock_next.
proc clock_sinks {net insertion} {
    set latest ""
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [$inst getMaster]
        set time ""
        if {[$master isBlock]} {
            set time [expr {[clock_arrival [sta::db_to_sta_pin $term] SS] + $insertion}]
        } elseif {[string match ICG* [$master getName]] || [get_property [sta::db_inst_to_sta $inst] is_buffer]} {
            if {[[$term getMTerm] getName] ni {A CLK}} continue
            set next [output_net $inst]
            if {$next ne "NULL"} {
                dict set ::clock_next $term $next
                set time [clock_sinks $next $insertion]
            }
        } elseif {[$master isSequential]} {
            set time [clock_arrival [sta::db_to_sta_pin $term] SS]
        }
        if {$time eq ""} continue
        dict set ::clock_latest $term $time
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    return $latest
}

# Buffers in series from a net to some of its loads, the last one driving them
proc delay_pins {net pins count} {
    set name [$net getName]_delay
    set input $net
    for {set index 1} {$index <= $count} {incr index} {
        set cell [expr {$index == $count && [llength $pins] > 4 ? $::env(CLOCK_DELAY_DRIVER) : $::env(CLOCK_DELAY_BUFFER)}]
        set master [[ord::get_db] findMaster $cell]
        set inst [odb::dbInst_create [block] $master ${name}_[incr ::clock_delay_buffers]]
        lassign [[lindex $pins 0] getAvgXY] found x y
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $input
        set input [odb::dbNet_create [block] [$inst getName]_net]
        $input setSigType CLOCK
        [$inst findITerm Y] connect $input
    }
    foreach pin $pins {
        $pin disconnect
        $pin connect $input
    }
}

# The registers of a net that lack the same number of delay steps share one
# chain of buffers. A buffer, clock gate or slice gets a chain of its own, for
# the latest sink below it, and its own loads are then padded for what they
# lack beyond that. Steps are rounded down but for the last quarter, so that
# no subtree overshoots by more than that.
proc pad_net {net target given} {
    set groups {}
    set padded {}
    set loads {}
    foreach term [$net getITerms] {
        if {![dict exists $::clock_latest $term]} continue
        lappend loads $term
        set lack [expr {$target - [dict get $::clock_latest $term] - $given}]
        set count [expr {int(floor($lack / $::env(CLOCK_DELAY_STEP) + 0.25))}]
        if {$count <= 0} continue
        if {[$term getInst] ne "" && [[[$term getInst] getMaster] isSequential] && ![dict exists $::clock_next $term]} {
            dict lappend groups $count $term
        } else {
            delay_pins $net [list $term] $count
            dict set padded $term $count
        }
    }
    dict for {count pins} $groups {
        delay_pins $net $pins $count
    }
    foreach term $loads {
        if {![dict exists $::clock_next $term]} continue
        set count [expr {[dict exists $padded $term] ? [dict get $padded $term] : 0}]
        pad_net [dict get $::clock_next $term] $target [expr {$given + $count * $::env(CLOCK_DELAY_STEP)}]
    }
}

# Pads every subtree below the roots to the latest register or slice, in a
# few rounds at the slow corner against the target of the first
proc balance_clock_tree {roots reports} {
    set ::clock_delay_buffers 0
    set target ""
    for {set round 1} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
        set slice_pins [lmap inst [macros] {sta::db_to_sta_pin [$inst findITerm clk]}]
        set slew [tcl::mathfunc::max {*}[lmap pin $slice_pins {clock_slew $pin SS}]]
        set insertion [slice_insertion $::env(MACRO_LIBS) $slew]
        set ::clock_next {}
        set ::clock_latest {}
        foreach root $roots {
            clock_sinks $root $insertion
        }
        set times [dict values $::clock_latest]
        if {$target eq ""} {
            set target [tcl::mathfunc::max {*}$times]
        }
        set early [expr {$target - [tcl::mathfunc::min {*}$times]}]
        report_line $reports [format "balance round %d: target %.1f ps, latest %.1f ps, earliest %.1f ps before the target, slice insertion %.1f ps at a slew of %.1f ps" \
            $round $target [tcl::mathfunc::max {*}$times] $early $insertion $slew]
        if {$early < $::env(CLOCK_BALANCE_TOLERANCE)} break
        set before $::clock_delay_buffers
        foreach root $roots {
            pad_net $root $target 0.0
        }
        report_line $reports [format "  %d delay buffers added" [expr {$::clock_delay_buffers - $before}]]
        estimate_parasitics -placement
    }
    report_line $reports "$::clock_delay_buffers delay buffers in all"
}
