# Use of the slice's port budgets, by pin group, in the slice alone or in flat
# timing of the strip, in one mode and corner

source flow/scripts/common.tcl

set scope $::env(BUDGET_SCOPE)
set corner $::env(BUDGET_CORNER)
set groups {
    key_* input {key_*}
    wr_* input {wr_*}
    rst_n input {rst_n}
    scan_* input {scan_in* scan_en}
    res_* output {res_*}
    scan_* output {scan_out*}
}

# Libraries of the corner, SRAMs with their one typical view
define_corners $corner
foreach lib $::env(BUDGET_LIBS) {
    read_liberty $lib
}

# Netlists, parasitics and constraints
read_verilog $::env(SLICE_NETLIST)
if {$scope eq "slice"} {
    link_design acl_slice
    read_spef $::env(SLICE_SPEF)
    set slices [list ""]
} else {
    read_verilog $::env(TOP_NETLIST)
    link_design $::env(DESIGN)
    read_spef $::env(TOP_SPEF)
    set slices {}
    foreach slice [get_cells $::env(SLICE_INSTANCES)] {
        read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
        lappend slices [get_full_name $slice]/
    }
}
set ::clock_tree_built 1
strict_queries
read_sdc $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]
# Setup uncertainty of clk, the same in both modes at both levels
set uncertainty 30.0

# Early and late arrival of the rising clk at a pin, or of data at the
# latest edge
proc arrivals {pin} {
    with_output_to_variable text [list report_arrival -scene $::corner -digits 3 $pin]
    set early ""
    set late ""
    foreach {all first second} [regexp -all -inline {\(clk [\^v]\) [rf] (-?[0-9]+(?:\.[0-9]+)?):(-?[0-9]+(?:\.[0-9]+)?)} $text] {
        if {$early eq "" || $first < $early} {
            set early $first
        }
        if {$late eq "" || $second > $late} {
            set late $second
        }
    }
    return [list $early $late]
}

proc latest_required {pin} {
    with_output_to_variable text [list report_required -scene $::corner -digits 3 $pin]
    set found ""
    foreach {all first second} [regexp -all -inline {\(clk [\^v]\) [rf] (-?[0-9]+(?:\.[0-9]+)?):(-?[0-9]+(?:\.[0-9]+)?)} $text] {
        if {$found eq "" || $second < $found} {
            set found $second
        }
    }
    return $found
}

# Mean early and late clock arrival at the registers of each slice, as the
# budgets count them: clock gates and SRAMs left out
set registers {}
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
    set name [get_full_name $pin]
    foreach slice $slices {
        if {$slice eq "" || [string first $slice $name] == 0} {
            dict lappend registers $slice $pin
            break
        }
    }
}
set means {}
foreach slice $slices {
    set early 0.0
    set late 0.0
    set count 0
    foreach pin [dict get $registers $slice] {
        lassign [arrivals $pin] first second
        if {$first eq ""} continue
        set early [expr {$early + $first}]
        set late [expr {$late + $second}]
        incr count
    }
    if {!$count} {
        error "no clocked register in slice '$slice'"
    }
    dict set means $slice [list [expr {$early / $count}] [expr {$late / $count}] $count]
}

# Each group: worst slack and the largest use of its budget over every copy
set lines {}
foreach {group direction patterns} $groups {
    set setup ""
    set hold ""
    set use ""
    set count 0
    foreach slice $slices {
        lassign [dict get $means $slice] mean_early mean_late
        foreach pattern $patterns {
            if {$slice eq ""} {
                set pins [get_ports -quiet $pattern]
            } else {
                set pins [get_pins -quiet $slice$pattern]
            }
            foreach pin $pins {
                if {[get_property $pin direction] ne $direction} continue
                incr count
                set slack [get_property $pin slack_max]
                if {[string is double -strict $slack] && ($setup eq "" || $slack < $setup)} {
                    set setup $slack
                }
                set slack [get_property $pin slack_min]
                if {[string is double -strict $slack] && ($hold eq "" || $slack < $hold)} {
                    set hold $slack
                }
                if {$direction eq "input"} {
                    set late [lindex [arrivals $pin] 1]
                    set spent [expr {$late eq "" ? "" : $late - $mean_late}]
                } else {
                    set required [latest_required $pin]
                    set spent [expr {$required eq "" ? "" : $period - $uncertainty + $mean_early - $required}]
                }
                if {$spent ne "" && ($use eq "" || $spent > $use)} {
                    set use $spent
                }
            }
        }
    }
    if {!$count} {
        error "no pins of group $group ($direction)"
    }
    set figures {}
    foreach value [list $setup $hold $use] {
        lappend figures [expr {$value eq "" ? "none" : [format %.1f $value]}]
    }
    lappend lines [format "group %s %s pins %d setup %s hold %s use %s" $group $direction $count {*}$figures]
}

dict for {slice mean} $means {
    lappend lines [format "mean %s early %.1f late %.1f registers %d" [expr {$slice eq "" ? "acl_slice" : [string trimright $slice /]}] {*}$mean]
}
set file [open $::env(BUDGET_REPORT) w]
puts $file "budgets $scope $::env(SIGNOFF_MODE) $corner"
puts $file [join $lines \n]
close $file
puts [join $lines \n]
