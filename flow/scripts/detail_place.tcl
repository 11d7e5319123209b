# Port buffers, design repair and detailed placement

source flow/scripts/common.tcl
load_design $::env(OUTPUT_DIR)/4_2_scan_stitch.odb

check_constrained
estimate_parasitics -placement

# Repair
buffer_ports -inputs -outputs
repair_design
repair_tie_fanout -separation 1 [lindex $::env(TIE_HIGH) 0]/[lindex $::env(TIE_HIGH) 1]
repair_tie_fanout -separation 1 [lindex $::env(TIE_LOW) 0]/[lindex $::env(TIE_LOW) 1]

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
global_connect
check_supplies place

# Reports
estimate_parasitics -placement
set reports place.txt
file delete $::env(REPORTS_DIR)/$reports
report_to $reports {report_worst_slack -max -digits 1}
report_to $reports {report_worst_slack -min -digits 1}
report_to $reports {report_tns -digits 1}
report_to $reports {report_design_area}
report_to $reports {report_checks -path_delay max -group_path_count 10 -format end -digits 1}
report_to $reports {report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1}
report_to $reports {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_utilization $reports

save_stage 4_place
write_def $::env(OUTPUT_DIR)/4_place.def

# Congestion estimate, not kept
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
