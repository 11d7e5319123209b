# Picture of a stage, from its DEF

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

# Supply shapes hide the cells, so they are left out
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
# The viewer has no window to fit, so the picture's area is the die's.
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $units}}]
save_image -area $area -width 1600 {*}$options $::env(OUTPUT_DIR)/$stage.png
