# Picture of a top layout from its DEF (openroad -gui, offscreen)
# PICTURE_LEFS lists the technology LEF first. PICTURE_HEATMAP may name a heat map of the viewer that
# needs no routing, such as "Estimated Congestion (RUDY)", to lay over the cells.

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, macros and the signal layers; power straps and fill stay hidden
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
set layers [expr {[info exists ::env(PICTURE_LAYERS)] ? $::env(PICTURE_LAYERS) : {M2 M3 M4 M5 M6 M7}}]
foreach layer $layers {
    gui::set_display_controls "Layers/$layer" visible true
}
if {[info exists ::env(PICTURE_HEATMAP)] && $::env(PICTURE_HEATMAP) ne ""} {
    gui::set_display_controls "Heat Maps/$::env(PICTURE_HEATMAP)" visible true
}

set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($micron)}}]
set pixels [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
save_image -area $area -resolution [expr {[$die dx] / double($micron) / $pixels}] $::env(PICTURE_PNG)
