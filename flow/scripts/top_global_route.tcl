# Global route of the strip, repair on its wires, antenna check

source flow/scripts/top_common.tcl
load_top_built_design $::env(OUTPUT_DIR)/5_1_cts.odb

# Spine runs
# Long nets are held to the plan's layers. Ports' nets and the nets behind
# their buffers keep all layers, because a port path held to M4-M7 lost the
# hold buffer that it needs. Pin access may still leave the range, and
# buffers added by repair carry it over to their nets.
source $::env(LAYOUT_HOOKS)
set port_cells {}
foreach port [[block] getBTerms] {
    if {[$port getNet] eq "NULL" || [[$port getNet] getSigType] ne "SIGNAL"} continue
    foreach term [[$port getNet] getITerms] {
        dict set port_cells [[$term getInst] getName] 1
    }
}
set spine_nets {}
foreach net [[block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set xs {}
    set port_path 0
    foreach term [$net getITerms] {
        if {[dict exists $port_cells [[$term getInst] getName]]} {
            set port_path 1
        }
        lassign [$term getAvgXY] placed x
        if {$placed} {
            lappend xs $x
        }
    }
    if {!$port_path && [llength $xs] > 1 && [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]] >= $::env(SPINE_RUN)} {
        lappend spine_nets [$net getName]
    }
}
hold_net_layers $spine_nets $::env(SPINE_LAYERS)
puts "spine runs: [llength $spine_nets] nets held to $::env(SPINE_LAYERS)"

# Route
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
# M4, M6 and M7 hold no cell or slice pins in the spine, so they keep a
# smaller reserve. With the spine's runs held to M4-M7, the full reserve left
# too few tracks beside the supply stacks at the stations, and 0.15 still
# left single tracks over there after small changes of the placement.
foreach layer {M4 M6 M7} {
    set_global_routing_layer_adjustment $layer $::env(UPPER_ROUTING_ADJUSTMENT)
}
# A route without overflow writes no report, so an old one must not stay.
file delete $::env(REPORTS_DIR)/congestion_global.rpt
global_route -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_global.rpt
estimate_parasitics -global_routing
refresh_top_budgets
estimate_parasitics -global_routing

set reports global_route.txt
file delete $::env(REPORTS_DIR)/$reports
report_line $reports "before repair"
report_to $reports {report_worst_slack -max -digits 1}
report_to $reports {report_worst_slack -min -digits 1}
report_to $reports {report_tns -digits 1}
report_top_clock_tree $reports

# Repair on the routes
# Design rules are repaired only where the routes break them. A full
# repair_design here sharpens the edges of every net into or over a slice,
# some 7,000 buffers that no limit asks for, and the top's cell count would
# pass the specification's ceiling.
global_route -start_incremental
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]} {
    repair_design
}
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
foreach corner {SS FF} {
    report_line $reports "corner $corner"
    report_to $reports [list report_checks -path_delay max -scenes $corner -group_path_count 5 -format end -digits 1]
    report_to $reports [list report_checks -path_delay min -scenes $corner -group_path_count 5 -format end -digits 1]
}
report_to $reports {report_worst_slack -max -digits 1}
report_to $reports {report_worst_slack -min -digits 1}
report_to $reports {report_tns -digits 1}
report_to $reports {report_checks -path_delay max -fields {slew cap fanout} -digits 1}
report_to $reports {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_to $reports {report_wire_length -summary}
report_to $reports {report_design_area}
report_utilization $reports
report_top_clock_tree $reports

save_stage 5_2_global_route
write_def $::env(OUTPUT_DIR)/5_2_global_route.def
