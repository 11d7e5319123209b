# Enable timing of the slice's bank clock gates and of the gates that synthesis
# inserted, in the slice alone, one corner

source flow/scripts/common.tcl

set corner $::env(GATE_CORNER)
define_corners $corner
foreach lib $::env(GATE_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
link_design acl_slice
read_spef $::env(SLICE_SPEF)
set ::clock_tree_built 1
strict_queries
read_sdc constraints/acl_slice.sdc
set_propagated_clock [all_clocks]

# Bank gates, inserted gates and their enable slack
set required [expr {[info exists ::env(GATE_SETUP_REQUIRED)] ? $::env(GATE_SETUP_REQUIRED) : 0.0}]
set lines {}
set worst ""
set worst_inserted ""
foreach cell [get_cells * -filter "is_clock_gate==1"] {
    set name [get_full_name $cell]
    if {[string match *u_bank.u_gate* $name]} {
        set kind bank
    } elseif {[string match {clockgate$_*} $name]} {
        set kind inserted
    } else {
        continue
    }
    set enable [get_pins -of_objects $cell -filter "direction==input && is_clock==0"]
    set setup ""
    set hold ""
    foreach pin $enable {
        set value [get_property $pin slack_max]
        if {[string is double -strict $value] && ($setup eq "" || $value < $setup)} {
            set setup $value
        }
        set value [get_property $pin slack_min]
        if {[string is double -strict $value] && ($hold eq "" || $value < $hold)} {
            set hold $value
        }
    }
    if {$setup eq "" || $hold eq ""} {
        lappend lines "FAIL gate $name has an untimed enable"
        continue
    }
    lappend lines [format "gate %s setup %.1f hold %.1f" $name $setup $hold]
    if {$setup < $required || $hold < 0} {
        lappend lines [format "FAIL gate %s enable slack setup %.1f, hold %.1f" $name $setup $hold]
    }
    if {$kind eq "inserted"} {
        if {$worst_inserted eq "" || $setup < [lindex $worst_inserted 1]} {
            set worst_inserted [list $name $setup]
        }
    } elseif {$worst eq "" || $setup < [lindex $worst 1]} {
        set worst [list $name $setup]
    }
}
if {$worst eq ""} {
    lappend lines "FAIL no bank clock gate found"
}
if {$worst_inserted eq ""} {
    lappend lines "FAIL no inserted clock gate found"
}

set file [open $::env(GATE_REPORT) w]
puts $file "gate enables func $corner"
puts $file [join $lines \n]
if {$worst ne ""} {
    puts $file [format "worst setup %.1f at %s" [lindex $worst 1] [lindex $worst 0]]
}
if {$worst_inserted ne ""} {
    puts $file [format "worst inserted gate setup %.1f at %s" [lindex $worst_inserted 1] [lindex $worst_inserted 0]]
}
if {$worst ne ""} {
    with_output_to_variable path {
        report_checks -path_delay max -through [get_pins [lindex $worst 0]/ENA] -digits 1 -format full_clock_expanded
    }
    puts $file $path
}
if {$worst_inserted ne ""} {
    with_output_to_variable path {
        report_checks -path_delay max -through [get_pins [lindex $worst_inserted 0]/ENA] -digits 1 \
            -format full_clock_expanded
    }
    puts $file $path
}
close $file
puts [join $lines \n]
if {[llength [lsearch -all $lines FAIL*]]} {
    exit 1
}
