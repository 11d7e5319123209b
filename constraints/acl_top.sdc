# acl_top constraints, in ps and fF

# Mode, func or shift, set by sign-off and left unset by the flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
set shift [expr {$mode eq "shift"}]

# clk
set clk_period [expr {$shift ? 10000 : 1000}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# pclk
set pclk_period [expr {$shift ? 10000 : 5000}]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs inside the slices have a typical view only, so they get a wider
# derate in flat timing. With no SRAM loaded an empty list would derate every
# cell, so the lines are skipped then.
set srams [get_lib_cells -quiet */fakeram*]
if {[llength $srams]} {
    set_timing_derate -cell_delay -early 0.90 $srams
    set_timing_derate -cell_delay -late 1.10 $srams
}

# Crossings between clk and pclk
# The table write crosses by a four-phase handshake and clk_reset by a two-flop
# synchronizer, and the staging registers hold still while a request is up.
# Each crossing is bounded by one period of the capturing clock, so that the
# data never lags its synchronized request.

# pclk to clk, asynchronous, bounded by one clk period
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $clk_period
# pclk to clk, asynchronous, so no hold relation
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# clk to pclk, asynchronous, bounded by one clk period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $clk_period
# clk to pclk, asynchronous, so no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Resets
# rst_n and presetn are asserted asynchronously and reach only the first stage
# of their own two-flop synchronizers at the west end. rst_n also reaches the
# first stage of the east output register's own synchronizer.

# A zero input delay gives each raw reset a clock, so that the first stage
# of its synchronizer is not left unconstrained in the flow.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
# rst_n is asynchronous, bounded like a crossing into clk
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
# rst_n is asynchronous, so no hold relation
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous, bounded like a crossing into pclk
set_max_delay -ignore_clock_latency -from [get_ports presetn] $pclk_period
# presetn is asynchronous, so no hold relation
set_false_path -hold -from [get_ports presetn]

# Scan enable
# The flow leaves scan_en free, so that shift and capture paths both get
# repaired. Sign-off times each mode alone.
if {$mode eq "flow"} {
    # The layout flow leaves scan_en free, so that shift paths get hold
    # repair. It only changes between shift and capture, so its setup is
    # bounded by the shift period and not by a functional cycle.
    set_max_delay 10000 -from [get_ports scan_en]
} elseif {$mode eq "func"} {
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
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# Key and result
set_input_delay {*}$clk_outside -max 450 [get_ports key_*]
set_input_delay {*}$clk_outside -min 0 [get_ports key_*]
set_output_delay {*}$clk_outside -max 500 [get_ports res_*]
set_output_delay {*}$clk_outside -min 0 [get_ports res_*]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$pclk_outside -max 2000 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 2000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# Scan, chains 0 to 4 on clk and chain 5 on pclk
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$clk_outside -max 300 [concat $clk_scan_in [get_ports scan_en]]
set_input_delay {*}$clk_outside -min 0 [concat $clk_scan_in [get_ports scan_en]]
set_input_delay {*}$pclk_outside -max 300 [get_ports {scan_in[5]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[5]}]
set_input_delay {*}$pclk_outside -max 300 -add_delay [get_ports scan_en]
set_input_delay {*}$pclk_outside -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$clk_outside -max 400 $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out
set_output_delay {*}$pclk_outside -max 400 [get_ports {scan_out[5]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[5]}]
