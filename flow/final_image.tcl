# Picture of the final routed layout: cells, macros and the signal layers M2 to M7
read_db $::env(IMAGE_ODB)
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/Clock" visible true

# Show the signal nets too, unless the picture is of the clock tree alone
if {![info exists ::env(IMAGE_CLOCK_ONLY)]} {
    gui::set_display_controls "Nets/Signal" visible true
}
gui::set_display_controls "Instances/Physical/*" visible false
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1000}]
save_image -area $area -width $width $::env(IMAGE_PNG)
exit
