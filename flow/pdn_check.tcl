# Power grid check
source flow/kit.tcl
read_db $::env(BUILD)/pdn/$::env(DESIGN).odb
source flow/setup.tcl

# Check that every shape of the net forms one grid
check_power_grid -net $::env(GRID_NET)
