# Fill, final database and netlist, timing on extracted wires

source flow/scripts/top_common.tcl
load_top_built_design $::env(OUTPUT_DIR)/5_4_eco.odb

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_macros
check_supplies final

# Net names
# A net named like an instance loses its parasitics in the sign-off timing,
# so no net may share a name with an instance.
set names {}
foreach inst [[block] getInsts] {
    dict set names [$inst getName] 1
}
set shared [lmap net [[block] getNets] {expr {[dict exists $names [$net getName]] ? [$net getName] : [continue]}}]
if {[llength $shared]} {
    error "[llength $shared] nets are named like instances, such as [lrange $shared 0 4]"
}

# Final views
# They are written before extraction, which drops the router's patches.
save_stage 6_final
write_def $::env(OUTPUT_DIR)/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(OUTPUT_DIR)/6_final.v

# Extracted timing
# The kit has one set of extraction rules, so the slow and fast corners get
# the same parasitics, each under its own name for the sign-off of a level
# above.
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {SS FF} {
    write_spef $::env(OUTPUT_DIR)/6_final_$corner.spef
}
read_spef $::env(OUTPUT_DIR)/6_final_SS.spef
refresh_budgets

set reports final.txt
file delete $::env(REPORTS_DIR)/$reports
foreach corner {SS TT FF} {
    report_line $reports "corner $corner"
    report_to $reports [list report_checks -path_delay max -scenes $corner -group_path_count 3 -format end -digits 1]
    report_to $reports [list report_checks -path_delay min -scenes $corner -group_path_count 3 -format end -digits 1]
}
report_to $reports {report_worst_slack -max -digits 1}
report_to $reports {report_worst_slack -min -digits 1}
report_to $reports {report_tns -digits 1}
report_to $reports {report_checks -path_delay max -fields {slew cap fanout} -digits 1}
report_to $reports {report_checks -path_delay min -fields {slew cap fanout} -digits 1}
report_to $reports {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_to $reports {report_wire_length -summary}
report_to $reports {report_design_area}
report_utilization $reports
report_top_clock_tree $reports
check_antennas -report_file $::env(REPORTS_DIR)/antenna_final.rpt
