# Power grid
set_thread_count $::env(THREADS)
set build $::env(BUILD)
file mkdir $build/pdn

# Read the database alone, which holds the abstracts. The stage times nothing, so it skips
# the kit's Liberty views, about 16 s to read.
read_db $build/floorplan/$::env(DESIGN).odb

# Connect every supply pin, taps and macros included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the block's supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

# M1 and M2 rails on the rows
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 and M6 straps over the whole core, macros included
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps under the M9 straps of each rail
set mesh_width $::env(MESH_WIDTH)
set mesh_pitch $::env(MESH_PITCH)
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$mesh_pitch / 2 - 0.544}] -pitch $mesh_pitch \
    -offset [expr {5.0 - 0.272}]

# Place the M8 and M9 mesh so that VDD straps lie on x and y = 25 + 50i um and VSS
# straps on 50i um, under the bumps of each rail
set core [[ord::get_db_block] getCoreArea]
set core_x [expr {[$core xMin] / 1000.0}]
set core_y [expr {[$core yMin] / 1000.0}]
set first_x [expr {fmod(25.0 - $mesh_width / 2 - $core_x, $mesh_pitch)}]
set first_y [expr {fmod(25.0 - $mesh_width / 2 - $core_y, $mesh_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset $first_y -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset $first_x -extend_to_boundary

# Vias between the layers. The V6 and V8 arrays get a wider cut pitch than the kit's
# default, whose cuts break the spacing rules of the deck.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the core's M5 straps to the large macros' M4 supply pins
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE -halo {1 1 1 1}
add_pdn_connect -grid sram -layers {M4 M5}

# The small macros, 14.6 um wide, meet only two or three core M5 straps of each rail, and
# the IR analysis feeds each macro's current in at one node of a 0.1 um wide M4 pin, whose
# few vias made it the worst node of the die. They get M5 straps of their own at a fifth of
# the core pitch, joined to the core's M6 straps.
#
# Only one core M6 strap of each rail crosses a small macro, 6 um high, so its current and
# that of the logic around it left through that strap alone (2.39% of drop at L1 in run
# clean-1). Their grid has M6 straps of its own at a fifth of the core pitch, joined to
# the core's M7 straps.
define_pdn_grid -name sram_small -macro -cells fakeram7_64x28 -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid sram_small -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid sram_small -layer M6 -width 0.288 -spacing 0.096 -pitch 1.08 -offset 0.513
add_pdn_connect -grid sram_small -layers {M4 M5}
add_pdn_connect -grid sram_small -layers {M5 M6}
add_pdn_connect -grid sram_small -layers {M6 M7} -cut_pitch 0.078

pdngen
write_db $build/pdn/$::env(DESIGN).odb
