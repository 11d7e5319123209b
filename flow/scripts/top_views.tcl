# Hand-off views of the routed strip: the abstract, or the timing view of one corner

source flow/scripts/common.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

set view $::env(HANDOFF_VIEW)
if {$view eq "lef"} {
    read_db $::env(OUTPUT_DIR)/6_final.odb
    write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_DIR)/$::env(DESIGN).lef
    exit
}

# One corner a session, the slices with their view of the same corner. With
# several corners loaded, every view takes the slow clock-to-output, which
# hides hold misses at the level above.
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(OUTPUT_DIR)/6_final.odb

# The SDC has no set_driving_cell. A driver on a clock port would be counted
# into every arc of the model.
set ::clock_tree_built 1
strict_queries
read_sdc $::env(HANDOFF_SDC)
source $::env(RC_TCL)
read_spef $::env(OUTPUT_DIR)/6_final_SS.spef
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(DESIGN)_$view -cell_name $::env(DESIGN) \
    $::env(OUTPUT_DIR)/$::env(DESIGN)_$view.lib
