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

proc macros {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# Every endpoint timed
proc check_constrained {} {
    with_output_to_variable text [list check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]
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
