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
add_pdn_connect -grid banks -layers {M4 M5} -max_rows 1

pdngen

# Bank via pads
# The generator stretches each M4 pad over the whole 96 nm rail. That is an
# even multiple of the 24 nm minimum width, which the deck rejects wherever
# the rail under the pad is not drawn, as at the top, where the banks are
# empty cells. Such vias get one row of cuts and a 72 nm pad in the rail.
set tech [ord::get_db_tech]
set m4 [$tech findLayer M4]
set width [$m4 getWidth]
set odd_vias {}
foreach via [[block] getVias] {
    foreach box [$via getBoxes] {
        set height [expr {[$box yMax] - [$box yMin]}]
        if {[$box getTechLayer] ne $m4 || $height <= 3 * $width || $height % $width || ($height / $width) % 2} {
            continue
        }
        set odd [odb::dbVia_create [block] [$via getName]_odd]
        foreach shape [$via getBoxes] {
            set bottom [$shape yMin]
            set top [$shape yMax]
            if {[$shape getTechLayer] eq $m4} {
                set bottom [expr {-3 * $width / 2}]
                set top [expr {3 * $width / 2}]
            }
            odb::dbBox_create $odd [$shape getTechLayer] [$shape xMin] $bottom [$shape xMax] $top
        }
        dict set odd_vias [$via getName] $odd
    }
}
set replaced 0
foreach net [[block] getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} {
                continue
            }
            set name [[$sbox getBlockVia] getName]
            if {![dict exists $odd_vias $name]} {
                continue
            }
            lassign [$sbox getViaXY] x y
            set shape [$sbox getWireShapeType]
            odb::dbSBox_destroy $sbox
            odb::dbSBox_create $swire [dict get $odd_vias $name] $x $y $shape
            incr replaced
        }
    }
}
puts "vias with 72 nm M4 pads: $replaced, of [dict keys $odd_vias]"
check_supplies pdn

save_stage 3_pdn
