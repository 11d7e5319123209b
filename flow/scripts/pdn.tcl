# Power grid: rails on M1 and M2, straps on M5 over the banks' M4 rails, supply pins on M5

source flow/scripts/common.tcl
load_design $::env(OUTPUT_DIR)/2_2_scan_swap.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Cell grid
define_pdn_grid -name core -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
    -pitch $::env(PDN_M5_PITCH) -offset [expr {$::env(PDN_M5_PITCH) / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Banks
# Their VDD and VSS rails run across them on M4, so the M5 straps that pass
# over a bank take vias down to every rail they cross.
define_pdn_grid -name banks -macro -cells [lsort -unique [lmap inst [macros] {[$inst getMaster] getName}]] \
    -halo [lrepeat 4 $::env(MACRO_HALO)] -grid_over_boundary
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
check_supplies pdn

save_stage 3_pdn
