# Placement pictures and congestion
source flow/kit.tcl
set build $::env(BUILD)
set reports $build/reports
read_db $build/place/$::env(DESIGN).odb
source flow/setup.tcl

# Route globally again for the congestion map, as the placement stage did
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) 0.25
global_route -allow_congestion

# Draw the cells, macros and pins over the whole die
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M5" visible true
save_image -area $area -width 1600 $reports/place_layout.png

# Overlay the global-route congestion
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -area $area -width 1600 $reports/place_congestion.png
exit
