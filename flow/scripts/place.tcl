# Global placement

source flow/scripts/common.tcl
load_design $::env(OUTPUT_DIR)/3_pdn.odb

check_macros
check_supplies pdn
check_constrained

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
file delete $::env(REPORTS_DIR)/global_place.txt
report_to global_place.txt {report_worst_slack -max -digits 1}
report_to global_place.txt {report_tns -digits 1}

save_stage 4_1_global_place
