# Power grid: M8 and M9 mesh over the strip, cell grid below it, slices joined on M5

source flow/scripts/common.tcl
load_design $::env(OUTPUT_DIR)/2_3_fences.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M5 lattice of the slices
# The top's M5 straps continue the slices' own strap lattice along the strip.
# The first slice strap stands well inside the slice, so the top's strap before
# it falls into the halo and none runs along a spine mouth, where the buses
# leave the ends and their via stacks would take tracks.
set slice [lindex [macros] 0]
set lefts {}
foreach pin [[[$slice getMaster] findMTerm VDD] getMPins] {
    foreach box [$pin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M5"} {
            lappend lefts [$box xMin]
        }
    }
}
set pitch [database_units $::env(PDN_M5_PITCH)]
set first [expr {[[$slice getBBox] xMin] + [tcl::mathfunc::min {*}$lefts] - [[[block] getCoreArea] xMin]}]
set offset [microns [expr {$first % $pitch}]]

# Cell grid and mesh
# The cells of the spine, the channels and the ends have rails on M1 and M2
# and M5 straps as in the slice. The mesh reaches the M5 straps by stacked
# vias through M6 and M7, so neither layer carries a supply strap.
define_pdn_grid -name core -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
    -pitch $::env(PDN_M5_PITCH) -offset $offset -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_M8_WIDTH) \
    -pitch $::env(PDN_M8_PITCH) -offset [expr {$::env(PDN_M8_PITCH) / 4}]
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_M9_WIDTH) \
    -pitch $::env(PDN_M9_PITCH) -offset [expr {$::env(PDN_M9_PITCH) / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The kit's default via arrays above M5 stand closer than its cut spacing
# allows (V6 and V8), so the cuts get a pitch of their own.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices
# Each slice's M5 supply pins take a via stack from every M8 strap that
# crosses them.
define_pdn_grid -name slices -macro -cells {acl_slice} \
    -halo [lrepeat 4 $::env(SLICE_HALO)] -grid_over_boundary
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.078

pdngen
check_supplies pdn

save_stage 3_pdn
