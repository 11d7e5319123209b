# Abstract of the placed slice: LEF, or the timing view of one corner

source flow/scripts/common.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SLICE_MACRO_LEFS)] {
    read_lef $lef
}

# One corner a session. With several loaded, every view takes the slow
# clock-to-output, which hides hold misses at the top.
set view $::env(ABSTRACT_VIEW)
if {$view ne "lef"} {
    foreach lib [concat $::env(ABSTRACT_LIBS) $::env(SLICE_MACRO_LIBS)] {
        read_liberty $lib
    }
}
read_db $::env(SLICE_PLACED)

if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/acl_slice.lef
    exit
}

# The view's SDC has no set_driving_cell. A driving cell on the clock port
# would be counted into every arc of the model.
strict_queries
read_sdc $::env(ABSTRACT_SDC)
source $::env(RC_TCL)
estimate_parasitics -placement

write_timing_model -library_name acl_slice_$view -cell_name acl_slice \
    $::env(ABSTRACT_DIR)/acl_slice_$view.lib
