# Tools of the flow and their own options

THREADS ?= 4
LAYOUT_THREADS ?= 8

# Synthesis
SYNTH_EXE := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# Layout, with OpenROAD's command set
LAYOUT_EXE := laypnr
LAYOUT = $(LAYOUT_EXE) -threads $(LAYOUT_THREADS) -no_init -no_splash -exit

# Layout commands of the tool's own, sourced by the flow's scripts
export LAYOUT_HOOKS := tools/net_layers.tcl

# Pictures from DEF; the layout tool's database is not readable here. The
# viewer runs its GUI off screen, because highlights need it.
VIEW_EXE := openroad
VIEW = env QT_QPA_PLATFORM=offscreen $(VIEW_EXE) -gui -threads $(THREADS) -no_init -no_splash -exit

# Simulation and equivalence
SIM_EXE := poppy
EQUIV_EXE := eqcheck
