# Slice port budgets as constraints of the top's own part, in ps, read by the
# top's layout flow only

namespace eval slice_budgets {
    # Budgets by pin group, as in acl_slice.sdc. The slice's scan_en is left
    # out, because shift mode holds it by case analysis and the flow's own
    # bound from the scan_en port would override a check at the pin.
    variable inputs {key_* 450 wr_* 300 rst_n 300 scan_in* 4000}
    variable outputs {res_* 650 scan_out* 4000}
    # Setup uncertainty of clk
    variable uncertainty 30.0
}

# Early and late arrival of the rising clk at a pin, at SS
proc slice_budgets::clock_times {pin} {
    with_output_to_variable text [list report_arrival -scene SS -digits 3 $pin]
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no clk arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

# Clock reconvergence credit of the worst setup path through some pins, at SS
proc slice_budgets::credit {pins} {
    with_output_to_variable text [list report_checks -through $pins -scenes SS -path_delay max -digits 3]
    if {[regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> value]} {
        return $value
    }
    return 0.0
}

# Budgets count from the mean clock arrival at a slice's registers. Once the
# tree is built, that is the arrival at the slice's clock pin plus the
# registers' mean insertion inside the slice, which the Liberty view does not
# give. Before the tree every clock is ideal and the mean is 0.
set slice_budgets::built [expr {[info exists ::clock_tree_built] && $::clock_tree_built
    && [get_property [get_clocks clk] is_propagated]}]

foreach slice [get_cells $::env(SLICE_INSTANCES)] {
    set name [get_full_name $slice]
    set mean_early 0.0
    set mean_late 0.0
    if {$slice_budgets::built} {
        lassign [slice_budgets::clock_times [get_pins $name/clk]] early late
        set mean_early [expr {$early + $::env(SLICE_INSERTION_EARLY)}]
        set mean_late [expr {$late + $::env(SLICE_INSERTION_LATE)}]
    }

    # Inputs
    # A data check from the clock port keeps the library's setup check at the
    # pin, which a path delay to it would replace. It counts from the launch
    # edge with the setup uncertainty, so its margin below 0 moves the required
    # time to the budget after the mean arrival.
    foreach {pattern budget} $slice_budgets::inputs {
        set pins [get_pins $name/$pattern]
        set margin [expr {-$slice_budgets::uncertainty - $budget - $mean_late}]
        set_data_check -rise_from [get_ports clk] -to $pins -setup $margin
    }

    # Outputs
    # Paths start at the first top pin that each slice pin drives, because no
    # path can start at a macro pin. With -probe the paths from the slice's
    # clock still run through it to their single-cycle check. Such a start
    # has no clock, so the credit that the same path gets for its shared clock
    # wires is added back, as the budget table counts it. A slice pin that
    # drives another slice's pin directly has no top logic on its way. Where a
    # path ends at an output port (the chains' ends), the limit is tighter than
    # the budget table's by the clock arrival at the top's registers, which a
    # port does not have. A read
    # after repair replaces the limit at every start that is still a load, and
    # a start that repair moved behind a new buffer only keeps a looser one.
    foreach {pattern budget} $slice_budgets::outputs {
        set pins [get_pins $name/$pattern]
        set loads {}
        foreach pin $pins {
            foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
                if {![get_property [get_cells -of_objects $load] is_macro]} {
                    lappend loads $load
                }
            }
        }
        if {![llength $loads]} continue
        set credit [expr {$slice_budgets::built ? [slice_budgets::credit $pins] : 0.0}]
        set limit [expr {$budget + $slice_budgets::uncertainty - $mean_early + $credit}]
        set_max_delay -reset_path -probe -from $loads $limit
    }
}
