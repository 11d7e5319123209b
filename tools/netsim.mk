# Netlist simulation: the simulator and the netlist writer

# The simulator compiles and runs in one call, in four states. Netlists run
# on the kit's cell models with their specify blocks off, so every cell has
# zero delay.
NETSIM_EXE := $(SIM_EXE)
NETSIM = $(NETSIM_EXE) sim --threads $(THREADS) --timescale 1ns/1ps --seed 1
NETSIM_GATE_LEVEL := -nospecify
netsim_top = --top $(1)
netsim_files = -f $(1)
netsim_library = $(addprefix -v ,$(1))
netsim_include = +incdir+$(1)

# Netlist of a layout database
NETLIST_WRITER = $(LAYOUT_EXE) -threads 1 -no_init -no_splash -exit
netlist_log = -log $(1)
