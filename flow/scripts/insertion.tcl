# Mean clock insertion of the slice's registers at SS, early and late, for the
# top's budget constraints

source flow/scripts/common.tcl
load_libraries
read_db $::env(OUTPUT_DIR)/6_final.odb
set ::clock_tree_built 1
strict_queries
read_sdc $::env(SDC_FILE)
source $::env(RC_TCL)
read_spef $::env(OUTPUT_DIR)/6_final_SS.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Registers as the budgets count them: no SRAM, clock gate or spare
set early 0.0
set late 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
    if {[is_spare [sta::sta_to_db_inst $cell]]} continue
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    incr count
}
if {!$count} {
    error "no registers on the clock"
}
set port [get_ports clk]
set early [expr {$early / $count - [get_property $port arrival_min_rise]}]
set late [expr {$late / $count - [get_property $port arrival_max_rise]}]

set file [open $::env(INSERTION_OUTPUT) w]
puts $file "# Written by the slice's layout flow from its final layout: mean clock"
puts $file "# insertion of $count registers behind the clock pin at SS, in ps"
puts $file [format "SLICE_INSERTION_EARLY := %.1f" $early]
puts $file [format "SLICE_INSERTION_LATE := %.1f" $late]
close $file
