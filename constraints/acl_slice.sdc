# acl_slice constraints, in ps and fF

# Mode, func or shift, set by sign-off and left unset by the flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
set period [expr {$mode eq "shift" ? 10000 : 1000}]

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_clock_transition 40 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they get a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Scan enable
# The flow leaves scan_en free, so that shift and capture paths both get
# repaired. Sign-off times each mode alone.
if {$mode eq "func"} {
    # Functional operation never shifts
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shift holds every scan flop on its scan input
    set_case_analysis 1 [get_ports scan_en]
}

# Boundary drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Key, write and reset inputs
# The top's station register drives the inputs beside the pins at the spine.
# Keys get 450 ps, writes and reset 300 ps (doc/plan.rst, slice port budgets).
set_input_delay {*}$outside -max 450 [get_ports {key_*}]
set_input_delay {*}$outside -max 300 [get_ports {rst_n wr_*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n key_* wr_*}]

# Results
# The pair merge reads the results beside the pins and takes 650 ps.
set_output_delay {*}$outside -max 650 [get_ports {res_*}]
set_output_delay {*}$outside -min 0 [get_ports {res_*}]

# Scan
# In shift mode the scan ports get 4 ns each way of the 10 ns shift period.
# Elsewhere they keep the write and result budgets, which the flow repairs.
set scan_inputs [get_ports {scan_in* scan_en}]
set scan_outputs [get_ports {scan_out*}]
if {$mode eq "shift"} {
    set_input_delay {*}$outside -max 4000 $scan_inputs
    set_output_delay {*}$outside -max 4000 $scan_outputs
} else {
    set_input_delay {*}$outside -max 300 $scan_inputs
    set_output_delay {*}$outside -max 400 $scan_outputs
}
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -min 0 $scan_outputs
