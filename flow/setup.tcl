# Design setup

# parasitic estimates
source $::env(PLATFORM_DIR)/setRC.tcl

# clock wire estimate
source flow/clock_rc.tcl

# Give M8 and M9 the extraction rules' resistance, which the kit leaves out
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# Keep repair off the cells that synthesis also avoids
foreach pattern $::env(DONT_USE) {
    set_dont_use [get_lib_cells */$pattern]
}

# Keep repair off the clock Vt, which the clock scripts place by name
set_dont_use [get_lib_cells */*_ASAP7_75t_$::env(CLOCK_VT)]

# Route signals on M2 to M7, and the clock tree above its leaves on M4 to M7
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
