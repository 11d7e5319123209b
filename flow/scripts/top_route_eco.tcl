# Repair of the routed strip on extracted wires

source flow/scripts/top_common.tcl
load_top_built_design $::env(OUTPUT_DIR)/5_3_route.odb

proc extracted_timing {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(OUTPUT_DIR)/5_4_eco.spef
    read_spef $::env(OUTPUT_DIR)/5_4_eco.spef
    refresh_top_budgets
}

proc misses {} {
    set count 0
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $::env(ECO_SETUP_MARGIN) ||
        [sta::time_sta_ui [sta::worst_slack_cmd min]] < $::env(ECO_HOLD_MARGIN)} {
        incr count
    }
    incr count [sta::max_slew_violation_count]
    incr count [sta::max_capacitance_violation_count]
    incr count [sta::max_fanout_violation_count]
    return $count
}

proc report_stage {reports title} {
    report_line $reports $title
    report_to $reports {report_worst_slack -max -digits 1}
    report_to $reports {report_worst_slack -min -digits 1}
    report_to $reports {report_tns -digits 1}
    report_to $reports {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    report_top_clock_tree $reports
}

extracted_timing
set reports route_eco.txt
file delete $::env(REPORTS_DIR)/$reports
report_stage $reports routed

# Repair
# Only the nets of the new and moved cells are routed again. Design rules
# are repaired where broken, for the same reason as at global route.
if {[misses]} {
    global_route -start_incremental
    if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]} {
        repair_design
    }
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    detailed_placement
    check_placement -verbose
    global_connect
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/route_eco_drc.rpt -verbose 1
    extracted_timing
    report_stage $reports "after the ECO"
}

save_stage 5_4_eco
