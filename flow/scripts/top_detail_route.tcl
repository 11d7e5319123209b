# Detailed route of the strip

source flow/scripts/top_common.tcl
load_top_built_design $::env(OUTPUT_DIR)/5_2_global_route.odb

detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/antenna_route.rpt

save_stage 5_3_route
