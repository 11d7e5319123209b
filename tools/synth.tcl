# Synthesis of one level at the slow corner

set_thread_count $::env(THREADS)

foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)]
flow_source $::env(RC_TCL)

set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high $::env(TIE_HIGH) -low $::env(TIE_LOW)

# Keep every register of the RTL under its own name and polarity, so that the
# sign-off's RTL check and the equivalence check pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Hardened partitions are instances here, built by their own runs
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    foreach box $::env(SYNTH_BLACKBOXES) {
        lappend boxes -blackbox $box
    }
}
read_rtl -top $::env(DESIGN) -include rtl {*}$boxes {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

# Cells that stay although nothing reads them, such as the unwired tie of
# each revision bit
if {[info exists ::env(KEEP_CELLS)]} {
    foreach pattern $::env(KEEP_CELLS) {
        set cells [get_cells -hierarchical $pattern]
        puts "kept cells: [llength $cells] of $pattern"
        set_dont_touch $cells
    }
}

# Clock gates on the RTL enables of the registers that hold most cycles. The
# gate cell is barred from the layout's repair, so it is freed here alone, and
# the gates take scan_en on their test input in the layout's scan swap.
if {[info exists ::env(GATED_REGISTERS)]} {
    unset_dont_use $::env(CLOCK_GATE_CELL)
    set_clock_gating -cells $::env(CLOCK_GATE_CELL) -min_bits $::env(CLOCK_GATE_MIN_BITS) \
        -max_bits $::env(CLOCK_GATE_MAX_BITS) $::env(GATED_REGISTERS)
}

synthesize -effort high

set reports $::env(REPORTS_DIR)
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate -path_count 20 > $reports/synth_estimate.txt
report_checks -path_count 10 -group_path_count 10 -digits 1 > $reports/synth_paths.txt
write_netlist $::env(SYNTH_NETLIST)
