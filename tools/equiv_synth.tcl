# Synthesis as in synth.tcl, with the inner stages kept for the equivalence checker

# The stages do not change the netlist, so the flow's own netlist is proved.
rename synthesize synthesize_without_stages
proc synthesize {args} {
    synthesize_without_stages {*}$args -stages $::env(EQUIV_STAGES)
    write_hints $::env(EQUIV_STAGES)
}

source tools/synth.tcl
