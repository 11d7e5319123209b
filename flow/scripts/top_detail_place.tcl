# Port buffers, repair and detailed placement of the top

source flow/scripts/common.tcl
load_design $::env(OUTPUT_DIR)/4_2_scan_stitch.odb

check_constrained
estimate_parasitics -placement

# Port buffers
# Timing-driven placement put buffers of its own on some port nets, and
# buffer_ports passes over a port that drives a buffer. Repair later joined
# logic to such a port net beside its buffer (rst_n, apb_pwdata[11]). Those
# buffers go, every port gets its own, and the port nets are kept from repair.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_ports [get_full_name $source] 1
    }
}
set placed_buffers {}
foreach port [[block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $clock_ports [$port getName]]} {
        continue
    }
    foreach term [$net getITerms] {
        if {[string match BUF* [[[$term getInst] getMaster] getName]]} {
            lappend placed_buffers [[$term getInst] getName]
        }
    }
}
puts "[llength $placed_buffers] placement buffers on port nets removed"
if {[llength $placed_buffers]} {
    remove_buffers {*}$placed_buffers
}
buffer_ports -inputs -outputs
foreach port [[block] getBTerms] {
    set net [$port getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $clock_ports [$port getName]]} {
        $net setDoNotTouch 1
    }
}

# Repair
repair_design
repair_tie_fanout -separation 1 [lindex $::env(TIE_HIGH) 0]/[lindex $::env(TIE_HIGH) 1]
repair_tie_fanout -separation 1 [lindex $::env(TIE_LOW) 0]/[lindex $::env(TIE_LOW) 1]

# Setup is repaired ahead of the clock tree, with a margin kept for the skew
# that the tree will add between the stations and the slices.
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)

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
report_to $reports {report_checks -path_delay max -group_path_count 20 -format end -digits 1}
report_to $reports {report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1}
report_to $reports {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
report_line $reports [format "slew, load and fanout violations: %d %d %d" {*}$limits]

# Density of the top's own rows, outside the slices and their halos
set cells 0
set buffers 0
set area 0.0
set spares 0
set spare_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[is_spare $inst]} {
        incr spares
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
        continue
    }
    incr cells
    if {[string match {BUF*} [$master getName]]} {
        incr buffers
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set rows 0.0
set taps 0.0
foreach row [[block] getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + double([$box dx]) * [$box dy]}]
}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set taps [expr {$taps + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    }
}
report_line $reports [format "cells %d without taps and spares, %d buffers, %.1f um2, %.1f%% of the free rows (%.0f um2), spares %d, %.1f um2, %.2f%%" \
    $cells $buffers [microns [microns $area]] [expr {100 * $area / ($rows - $taps)}] [microns [microns [expr {$rows - $taps}]]] \
    $spares [microns [microns $spare_area]] [expr {100 * $spare_area / ($rows - $taps)}]]

save_stage 4_place
write_def $::env(OUTPUT_DIR)/4_place.def
if {[tcl::mathop::+ {*}$limits]} {
    error "repair left slew, load or fanout violations"
}

# Congestion estimate, not kept
file delete $::env(REPORTS_DIR)/congestion.rpt
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
