# Global route, repair on its wires, antenna check

source flow/scripts/common.tcl
load_built_design $::env(OUTPUT_DIR)/5_1_cts.odb

# Route
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
# A route without overflow writes no report, so an old one must not stay.
file delete $::env(REPORTS_DIR)/congestion_global.rpt
global_route -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_global.rpt
estimate_parasitics -global_routing
refresh_budgets
estimate_parasitics -global_routing

set reports global_route.txt
file delete $::env(REPORTS_DIR)/$reports
report_line $reports "before repair"
report_to $reports {report_worst_slack -max -digits 1}
report_to $reports {report_worst_slack -min -digits 1}
report_to $reports {report_tns -digits 1}

# Repair on the routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_global.rpt
estimate_parasitics -global_routing

# Antennas
check_antennas -report_file $::env(REPORTS_DIR)/antenna_global.rpt

# Reports
report_line $reports "after repair"
report_to $reports {report_worst_slack -max -digits 1}
report_to $reports {report_worst_slack -min -digits 1}
report_to $reports {report_tns -digits 1}
report_to $reports {report_checks -path_delay max -group_path_count 5 -format end -digits 1}
report_to $reports {report_checks -path_delay min -group_path_count 5 -format end -digits 1}
report_to $reports {report_checks -path_delay max -fields {slew cap fanout} -digits 1}
report_to $reports {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_to $reports {report_wire_length -summary}
report_to $reports {report_design_area}
report_utilization $reports
report_clock_tree $reports

save_stage 5_2_global_route
write_def $::env(OUTPUT_DIR)/5_2_global_route.def
