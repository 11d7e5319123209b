# Picture of the placed level

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(OUTPUT_DIR)/4_place.def

# Supply shapes hide the cells, so they are left out
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(OUTPUT_DIR)/4_place.png
