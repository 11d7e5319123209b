# Pictures of a stage of the strip, whole and at the west end

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
set stage $::env(PICTURE_STAGE)
read_def $::env(OUTPUT_DIR)/$stage.def

# Supply shapes hide the cells, so they are left out. Cells are too small to
# be drawn in the whole strip, so a second picture shows the west end and the
# spine of the first pair.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
save_image -width 2400 {*}$options $::env(OUTPUT_DIR)/$stage.png

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $units}]
set height [expr {double([$die dy]) / $units}]
save_image -area [list 0 [expr {0.3 * $height}] [expr {0.3 * $width}] [expr {0.7 * $height}]] -width 2400 \
    {*}$options $::env(OUTPUT_DIR)/${stage}_west.png
