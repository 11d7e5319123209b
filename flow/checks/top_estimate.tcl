# Netlist and estimated parasitics of the placed top, for timing before it is routed

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SLICE_LEF)] {
    read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $::env(SLICE_LIB)] {
    read_liberty $lib
}
read_def $::env(TOP_DEF)
source $::env(RC_TCL)

# Taps and fill carry no signal, so the netlist leaves them out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            lappend physical [$master getName]
        }
    }
}
estimate_parasitics -placement -spef_file $::env(TOP_SPEF)
write_verilog -remove_cells $physical $::env(TOP_NETLIST)
