# Global placement of the top

source flow/scripts/common.tcl
load_design $::env(OUTPUT_DIR)/3_pdn.odb

check_macros
check_supplies pdn
check_constrained

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Fences
# The fences hold the stations and the ends through global placement and a
# first legalization only. The buffers that placement put on fenced nets
# joined the fences and pile up at their edges, so they are removed for repair
# to place anew. The fences are then dropped, because legalization would push
# every later repair cell out of them.
set removed {}
foreach region [[block] getRegions] {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend removed [$inst getName]
            }
        }
    }
}
puts "[llength $removed] buffers of fenced nets removed"
if {[llength $removed]} {
    remove_buffers {*}$removed
}
detailed_placement

foreach region [[block] getRegions] {
    set boxes [$region getBoundaries]
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            set cell [$inst getBBox]
            set inside 0
            foreach box $boxes {
                if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] &&
                    [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
                    set inside 1
                }
            }
            if {!$inside} {
                error "[$inst getName] lies outside [$region getName]"
            }
        }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

estimate_parasitics -placement
file delete $::env(REPORTS_DIR)/global_place.txt
report_to global_place.txt {report_worst_slack -max -digits 1}
report_to global_place.txt {report_tns -digits 1}

save_stage 4_1_global_place
