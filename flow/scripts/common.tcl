# Shared steps of the layout scripts

proc load_libraries {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}

# A query pattern that matches nothing stops the run, so that no constraint
# is lost without notice. Only calls with -quiet may come back empty.
proc strict_queries {} {
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        if {[info commands ::loose_$command] ne ""} continue
        rename ::$command ::loose_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set found [::loose_COMMAND {*}$args]
            if {"-quiet" in $args} {
                return $found
            }
            set flags {}
            set patterns {}
            for {set index 0} {$index < [llength $args]} {incr index} {
                set word [lindex $args $index]
                if {$word in {-filter -of_objects -hsc}} {
                    if {$word eq "-of_objects"} {
                        set patterns {}
                        break
                    }
                    lappend flags $word [lindex $args [incr index]]
                } elseif {[string match -* $word]} {
                    lappend flags $word
                } else {
                    lappend patterns {*}$word
                }
            }
            foreach pattern $patterns {
                if {![llength [::loose_COMMAND -quiet {*}$flags $pattern]]} {
                    error "COMMAND $pattern matches nothing"
                }
            }
            if {![llength $found]} {
                error "COMMAND $args matches nothing"
            }
            return $found
        }]
    }
}

proc load_design {database} {
    load_libraries
    read_db $database
    read_constraints
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Sign-off corners, macros with their one view in each
proc load_corners {} {
    define_corners SS TT FF
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach {corner libs} [list SS $::env(SLOW_LIBS) TT $::env(TYPICAL_LIBS) FF $::env(FAST_LIBS)] {
        foreach lib [concat $libs $::env(MACRO_LIBS)] {
            read_liberty -corner $corner $lib
        }
    }
}

# A stage behind the clock tree. The SDC is read again once wires are
# estimated, because the port budgets take the register whose clock arrival is
# nearest the mean, and that choice needs the wires.
proc load_built_design {database} {
    load_corners
    read_db $database
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}

proc refresh_budgets {} {
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}

proc read_constraints {} {
    strict_queries
    read_sdc $::env(SDC_FILE)
    source $::env(RC_TCL)
    set_dont_use $::env(DONT_USE_CELLS)
}

proc block {} {
    return [ord::get_db_block]
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc database_units {value} {
    return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Spare cells, by the name that the floorplan gives them
proc is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

proc macros {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# Every endpoint timed. Spare flops are clocked from a tie, so their clock
# pins are taken off the list of unclocked pins, and a heading with no pin
# left under it goes too.
proc check_constrained {} {
    with_output_to_variable text [list check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]
    set lines [lsearch -all -inline -not -regexp [split $text \n] {^\s+spare_\S+/\S+\s*$}]
    set kept {}
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {[string match Warning:* $line] && ![string match { *} [lindex $lines $index+1]]} continue
        lappend kept $line
    }
    set text [join $kept \n]
    if {[string trim $text] ne ""} {
        puts $text
        error "constraints leave endpoints or clock pins untimed"
    }
}

# Macros inside the core, on the placement and manufacturing grid, apart
proc check_macros {} {
    set core [[block] getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set site [lindex [[block] getRows] 0]
    set site_width [[$site getSite] getWidth]
    set row_height [[$site getSite] getHeight]
    set faults {}
    set placed {}
    foreach inst [macros] {
        set name [$inst getName]
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {$x < [$core xMin] || $y < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {($x - [$core xMin]) % $site_width || ($y - [$core yMin]) % $row_height} {
            lappend faults "$name is off the placement grid"
        }
        foreach other $placed {
            set obox [$other getBBox]
            if {$x < [$obox xMax] && [$obox xMin] < [$box xMax] && $y < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
        lappend placed $inst
    }
    if {[llength $faults]} {
        puts [join $faults \n]
        error "illegal macro placement"
    }
}

# Every supply pin on its net, and each supply net in one piece
proc check_supplies {stage} {
    set loose 0
    foreach inst [[block] getInsts] {
        foreach term [$inst getITerms] {
            set type [[$term getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$term getNet] eq "NULL"} {
                if {$loose < 10} {
                    puts "[$inst getName]/[[$term getMTerm] getName] has no supply net"
                }
                incr loose
            }
        }
    }
    if {$loose} {
        error "$loose supply pins are not connected"
    }
    if {$stage ne "floorplan"} {
        foreach net {VDD VSS} {
            check_power_grid -net $net
        }
    }
}

proc save_stage {name} {
    write_db $::env(OUTPUT_DIR)/$name.odb
}

proc report_line {name text} {
    set file [open $::env(REPORTS_DIR)/$name a]
    puts $file $text
    close $file
    puts $text
}

proc report_to {name command} {
    with_output_to_variable text $command
    set file [open $::env(REPORTS_DIR)/$name a]
    puts $file $text
    close $file
    puts $text
}

# Registers that a port reaches through logic alone, or that reach one. Ports
# held by case analysis in every mode are passed by.
proc port_registers {skip} {
    set found {}
    set seen {}
    set queue {}
    foreach port [[block] getBTerms] {
        if {[$port getSigType] in {POWER GROUND} || [$port getName] in $skip} continue
        if {[$port getNet] ne "NULL"} {
            lappend queue [list [$port getNet] [$port getIoType]]
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net way
        if {[dict exists $seen $way,[$net getId]]} continue
        dict set seen $way,[$net getId] 1
        foreach term [$net getITerms] {
            set inst [$term getInst]
            set master [$inst getMaster]
            if {$way eq "INPUT" ? ![$term isInputSignal] : ![$term isOutputSignal]} continue
            if {[$master isBlock] || [$master getType] ne "CORE"} continue
            if {[$master isSequential]} {
                dict set found [$inst getName] $inst
                continue
            }
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next eq "NULL" || [$next getSigType] in {POWER GROUND}} continue
                if {$way eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]} {
                    lappend queue [list $next $way]
                }
            }
        }
    }
    return [dict values $found]
}

# Clock arrival at a pin in one corner, midway between early and late
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# Spread of the registers' clock arrivals about their mean, at the port
# registers, and the worst clock slew at a register, for each corner
proc report_clock_tree {name} {
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
        if {[is_spare [sta::sta_to_db_inst $cell]]} continue
        dict set pins [get_full_name $pin] $pin
    }
    set ports {}
    foreach inst [port_registers {clk scan_en}] {
        set pin [lindex [get_pins -quiet -of_objects [sta::db_inst_to_sta $inst] -filter "is_clock==1"] 0]
        if {$pin ne ""} {
            lappend ports [get_full_name $pin]
        }
    }
    report_line $name [format "%d registers, %d on port paths" [dict size $pins] [llength $ports]]
    foreach corner {SS TT FF} {
        set times {}
        set sum 0.0
        dict for {key pin} $pins {
            set time [clock_arrival $pin $corner]
            if {$time ne ""} {
                dict set times $key $time
                set sum [expr {$sum + $time}]
            }
        }
        set mean [expr {$sum / [dict size $times]}]
        set worst 0.0
        set where ""
        foreach key $ports {
            if {![dict exists $times $key]} continue
            set gap [expr {[dict get $times $key] - $mean}]
            if {abs($gap) > abs($worst)} {
                set worst $gap
                set where $key
            }
        }
        set low [tcl::mathfunc::min {*}[dict values $times]]
        set high [tcl::mathfunc::max {*}[dict values $times]]
        set slew 0.0
        dict for {key pin} $pins {
            with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
            foreach {all fastest slowest} [regexp -all -inline {([0-9.]+):([0-9.]+)} $text] {
                set slew [expr {max($slew, $slowest)}]
            }
        }
        report_line $name [format "%s: mean arrival %.1f ps, registers %.1f to %.1f, port registers at most %+.1f from the mean (%s), clock slew at most %.1f ps" \
            $corner $mean $low $high $worst $where $slew]
    }
}

# Utilization as the specification counts it: cells, taps and macros over the
# core, fill left out. Spares count in it, and are also given apart.
proc report_utilization {name} {
    set used 0
    set cells 0
    set spares 0
    set spare_area 0
    set flavours {}
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        set used [expr {$used + $area}]
        if {[is_spare $inst]} {
            incr spares
            set spare_area [expr {$spare_area + $area}]
        } elseif {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
            incr cells
            regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
            dict incr flavours $flavour
        }
    }
    set core [[block] getCoreArea]
    set text [format "cells %d without taps and spares, spares %d (%.2f um2, %.2f%% of the core), utilization %.1f%% of the core, %.1f%% without spares" \
        $cells $spares [microns [microns $spare_area]] [expr {100 * $spare_area / [$core area]}] \
        [expr {100 * $used / [$core area]}] [expr {100 * ($used - $spare_area) / [$core area]}]]
    dict for {flavour count} $flavours {
        append text [format ", %s %.1f%%" $flavour [expr {100.0 * $count / $cells}]]
    }
    report_line $name $text
}
