# Hand-off views of the routed strip: the abstract, the timing view of one corner, or the constraints of one mode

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

# Constraints of one mode at one corner, with the port budgets resolved
# The budgets take their reference registers from the clock arrivals, which
# differ by corner, so each corner has its own file, written with only that
# corner and the slices' view of it loaded, as the sign-off times it.
if {[regexp {^(func|shift)_(SS|TT|FF)$} $view]} {
    foreach lib $::env(HANDOFF_LIBS) {
        read_liberty $lib
    }
    read_db $::env(OUTPUT_DIR)/6_final.odb
    set ::clock_tree_built 1
    strict_queries
    read_sdc $::env(SDC_FILE)
    source $::env(RC_TCL)
    read_spef $::env(HANDOFF_SPEF)
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    write_sdc -digits 3 $::env(HANDOFF_OUTPUT)

    # The driving cell is written with the library's name, which a session
    # of another corner lacks, so the name is dropped.
    set file [open $::env(HANDOFF_OUTPUT)]
    set text [read $file]
    close $file
    set file [open $::env(HANDOFF_OUTPUT) w]
    puts -nonewline $file [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
    close $file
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
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(DESIGN)_$view -cell_name $::env(DESIGN) \
    $::env(HANDOFF_OUTPUT)
