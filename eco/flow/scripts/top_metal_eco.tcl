# Metal-only ECO of the routed strip: timed-out results carry the action
# 0xFFFF, and the revision field reads 2

source flow/scripts/top_common.tcl
load_top_built_design $::env(ECO_START)

set reports metal_eco.txt
file delete $::env(REPORTS_DIR)/$reports

# Start
# Every cell's master, place and orientation, so that the end can be
# compared with it
set start_cells {}
foreach inst [[block] getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
report_line $reports "start: [dict size $start_cells] cells in [file tail $::env(ECO_START)]"

proc find_inst {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return [$term getNet]
}

# The spares and their tie nets are marked dont_touch against repair, so the
# mark is lifted for the moment of each change of a pin.
proc rewire {term net} {
    set inst [$term getInst]
    set held [list $inst [$inst isDoNotTouch]]
    foreach other [list [$term getNet] $net] {
        if {$other ne "NULL" && $other ne ""} {
            lappend held $other [$other isDoNotTouch]
        }
    }
    foreach {object mark} $held {
        $object setDoNotTouch 0
    }
    if {[$term getNet] ne "NULL"} {
        $term disconnect
    }
    if {$net ne ""} {
        $term connect $net
    }
    foreach {object mark} $held {
        $object setDoNotTouch $mark
    }
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Patched registers
set bits $::env(ECO_ACTION_BITS)
set timeout_register [find_inst $::env(ECO_TIMEOUT_REGISTER)]
set timeout_net [pin_net $timeout_register D]
set registers {}
for {set bit 0} {$bit < $bits} {incr bit} {
    lappend registers [find_inst [format $::env(ECO_ACTION_REGISTER) $bit]]
}

# Extracted timing of the start
proc extracted_timing {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(OUTPUT_DIR)/$name.spef
    read_spef $::env(OUTPUT_DIR)/$name.spef
    refresh_budgets
}

proc report_patched {reports title registers} {
    report_line $reports $title
    set pins [lmap inst $registers {sta::db_inst_to_sta $inst}]
    set pins [lmap cell $pins {get_pins -of_objects $cell -filter "name == D"}]
    foreach corner {SS FF} {
        report_to $reports [list report_checks -path_delay max -scenes $corner -to $pins -group_path_count 3 -format end -digits 1]
        report_to $reports [list report_checks -path_delay min -scenes $corner -to $pins -group_path_count 3 -format end -digits 1]
    }
    report_to $reports [list report_checks -path_delay max -scenes SS -to [lindex $pins 0] -fields {slew cap fanout} -digits 1]
    report_to $reports {report_worst_slack -max -digits 1}
    report_to $reports {report_worst_slack -min -digits 1}
    report_to $reports {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}

extracted_timing 6_1_start
report_patched $reports "before the ECO" [concat $registers [list $timeout_register]]

# The edits are made inside an incremental global route, so that the
# router gives guides to every net whose pins change.
global_route -start_incremental

# Spares
# Each action bit takes the free spare of its kind that lies nearest to its
# register, so the new wires stay short.
set free {}
foreach inst [[block] getInsts] {
    if {[string match $::env(ECO_SPARE_PATTERN) [$inst getName]] &&
        [[$inst getMaster] getName] eq $::env(ECO_SPARE_OR)} {
        lappend free $inst
    }
}
if {[llength $free] < $bits} {
    error "[llength $free] spare $::env(ECO_SPARE_OR) cells for $bits action bits"
}

set touched {}
set bit 0
foreach register $registers {
    lassign [center $register] x y
    set best ""
    foreach spare $free {
        lassign [center $spare] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $spare
            set best_distance $distance
        }
    }
    set free [lsearch -all -inline -not -exact $free $best]

    # D = old D | timeout, so a timed-out result loads all ones
    set data [$register findITerm D]
    set old [$data getNet]
    foreach pin {A B} {
        set term [$best findITerm $pin]
        if {[$term getNet] ne "NULL"} {
            lappend touched [$term getNet]
        }
    }
    rewire [$best findITerm A] $old
    rewire [$best findITerm B] $timeout_net
    set output [$best findITerm Y]
    if {[$output getNet] ne "NULL"} {
        error "spare [$best getName] drives [[$output getNet] getName]"
    }
    set net [odb::dbNet_create [block] "eco_action_$bit"]
    rewire $data $net
    rewire $output $net
    lappend touched $old $net
    report_line $reports [format "action bit %2d: %s at %.2f um from %s" $bit [$best getName] \
        [microns $best_distance] [$register getName]]
    incr bit
}
lappend touched $timeout_net

# Revision field
# Each bit's loads move to the tie of the new value.
set revision $::env(ECO_REVISION)
for {set bit 0} {$bit < 8} {incr bit} {
    set high [pin_net [find_inst [format $::env(ECO_REVISION_TIE) $bit high]] H]
    set low [pin_net [find_inst [format $::env(ECO_REVISION_TIE) $bit low]] L]
    if {($revision >> $bit) & 1} {
        lassign [list $low $high] from to
    } else {
        lassign [list $high $low] from to
    }
    set moved 0
    foreach term [$from getITerms] {
        if {[$term isOutputSignal]} continue
        rewire $term $to
        incr moved
    }
    if {$moved} {
        lappend touched $from $to
        report_line $reports "revision bit $bit: $moved loads to [$to getName]"
    }
}

# Nothing placed may change
set end_cells 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        error "cell $name was added"
    }
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        error "cell $name was moved or resized"
    }
    incr end_cells
}
if {$end_cells != [dict size $start_cells]} {
    error "[expr {[dict size $start_cells] - $end_cells}] cells were removed"
}

# Routing of the touched nets
set touched [lsort -unique $touched]
report_line $reports "nets touched: [llength $touched]"
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/metal_eco_drc.rpt -verbose 1

save_stage 6_final
write_def $::env(OUTPUT_DIR)/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(OUTPUT_DIR)/6_final.v

extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {SS FF} {
    write_spef $::env(OUTPUT_DIR)/6_final_$corner.spef
}
read_spef $::env(OUTPUT_DIR)/6_final_SS.spef
refresh_budgets
report_patched $reports "after the ECO" [concat $registers [list $timeout_register]]
report_to $reports {report_tns -digits 1}
check_antennas -report_file $::env(REPORTS_DIR)/antenna_metal_eco.rpt
