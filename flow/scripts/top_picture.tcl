# Pictures of a stage of the strip, whole and at the west end

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
set stage $::env(PICTURE_STAGE)
read_def $::env(OUTPUT_DIR)/$stage.def

# Spare cells in a highlight colour of their own (cyan)
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        gui::highlight_inst [$inst getName] 2
    }
}

# Supply shapes hide the cells, so they are left out. Cells are too small to
# be drawn in the whole strip, so a second picture shows the west end and the
# spine of the first pair, and a third the east end.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]

# The congestion map needs routes of this session, so the global routes of
# the DEF's placement are made again here with the flow's layers and capacity.
if {$::env(PICTURE_CONGESTION)} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
    global_route -allow_congestion
    gui::set_heatmap Routing ShowLegend 1
    lappend options -display_option {{Heat Maps/Routing Congestion} true}
}
# The viewer has no window to fit, so each picture gives its area.
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $units}]
set height [expr {double([$die dy]) / $units}]
save_image -area [list 0 0 $width $height] -width 2400 {*}$options $::env(OUTPUT_DIR)/$stage.png
save_image -area [list 0 [expr {0.3 * $height}] [expr {0.3 * $width}] [expr {0.7 * $height}]] -width 2400 \
    {*}$options $::env(OUTPUT_DIR)/${stage}_west.png
save_image -area [list [expr {0.85 * $width}] [expr {0.3 * $height}] $width [expr {0.7 * $height}]] -width 2400 \
    {*}$options $::env(OUTPUT_DIR)/${stage}_east.png
