# Floorplan
source flow/kit.tcl
set build $::env(BUILD)
file mkdir $build/floorplan $build/reports

read_verilog $build/synth/$::env(DESIGN).v
link_design $::env(DESIGN)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# Sum the synthesized cells and the macros
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        regexp {^[^./]+} [$inst getName] name
        dict set macros $name $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "Synthesized cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Size the core for the target utilization on a 1.3:1 outline. The core height is the
# macro height plus whole multiples of 2.16 um (eight rows), so that a macro flush with
# the north edge stands on a row and its M4 pins on M4 tracks.
set site_width 0.054
set step 2.16
set margin $::env(DIE_MARGIN)
set ratio $::env(ASPECT_RATIO)
set macro_height [um [[[dict get $macros A0] getMaster] getHeight]]
set macro_width [um [[[dict get $macros A0] getMaster] getWidth]]
set tap_area 0.0
for {set pass 0} {$pass < 2} {incr pass} {
    set target [expr {($cell_area + $macro_area + $tap_area) / $::env(CORE_UTIL)}]
    set height [expr {(-0.6 * $margin + sqrt(0.36 * $margin * $margin + 4 * $ratio * $target)) / (2 * $ratio)}]
    set height [expr {$macro_height + $step * round(($height - $macro_height) / $step)}]
    set width [expr {$site_width * round(($ratio * ($height + 2 * $margin) - 2 * $margin) / $site_width)}]
    set die_width [expr {$width + 2 * $margin}]
    set die_height [expr {$height + 2 * $margin}]

    # Start the outline and rows
    initialize_floorplan -site asap7sc7p5t \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
    if {$pass == 1} break

    # Estimate the taps' share from a trial insertion, then size again
    tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::env(TAP_CELL)} {
            set tap_area [expr {$tap_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
            odb::dbInst_destroy $inst
        }
    }
}
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
source flow/setup.tcl

# The core ends on the last whole row, 30 nm below the macro height above its base, so
# extend it to the full height, which the bank row will fill flush
set core [$block getCoreArea]
set full [odb::Rect]
$full init [$core xMin] [$core yMin] [$core xMax] [expr {round(($margin + $height) * $dbu)}]
$block setCoreArea $full
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $width $height]

# Place the bank row flush with the north edge, in data-flow order. Each pair is
# mirrored (MY, R0) so that both pin edges face one channel, and C2 faces its own.
set channel $::env(CHANNEL)
set row {A0 MY 0 B0 R0 1 A1 MY 0 B1 R0 1 A2 MY 0 B2 R0 1 C0 MY 0 C1 R0 1 C2 R0 1}
set row_width [expr {9 * $macro_width + 5 * $channel}]
set x [expr {$core_left + ($width - $row_width) / 2}]
set bank_y [expr {$core_top - $macro_height}]
foreach {name orient gap} $row {
    set x [expr {$x + $gap * $channel}]
    set snapped [expr {$core_left + $site_width * ceil(($x - $core_left) / $site_width)}]
    place_macro -macro_name [[dict get $macros $name] getName] -location [list $snapped $bank_y] -orientation $orient
    dict set bank_x $name $snapped
    set x [expr {$snapped + $macro_width}]
}

# Place the match-list buffers in the logic band under C0 and C1, with room for the channel mouths above them
set list_gap 20.0
set list_height [um [[[dict get $macros L0] getMaster] getHeight]]
set list_y [expr {$bank_y - $step * ceil(($list_gap + $list_height) / $step)}]
place_macro -macro_name [[dict get $macros L0] getName] -location [list [dict get $bank_x C0] $list_y] -orientation R0
place_macro -macro_name [[dict get $macros L1] getName] -location [list [dict get $bank_x C1] $list_y] -orientation R0
foreach name [dict keys $macros] {
    [dict get $macros $name] setPlacementStatus FIRM
}

# Cut the rows around the macros and insert the tap cells
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Keep the channel mouths free of cells at global placement, so that the bank wires
# can leave the channels. Soft blockages let legalization and later repair use them.
set mouth_depth 8.0
foreach {left right} {A0 B0 A1 B1 A2 B2 C0 C1 C1 C2} {
    set x1 [expr {[dict get $bank_x $left] + $macro_width}]
    set x2 [dict get $bank_x $right]
    create_blockage -region [list $x1 [expr {$bank_y - $mouth_depth}] $x2 [expr {$bank_y + $mouth_depth}]] -soft
}

# Pin the input stream to the west edge below the bank row, the output stream to the
# east edge, and clocks, reset, test and TAP pins to the south edge
set band_top [expr {$bank_y - 4.0}]
proc ordered {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}
set west [concat [ordered s_axis_tdata*] [ordered s_axis_tuser*] [ordered {s_axis_tlast s_axis_tvalid s_axis_tready}]]
set east [concat [ordered m_axis_tdata*] [ordered m_axis_tuser*] [ordered {m_axis_tlast m_axis_tvalid m_axis_tready}]]
set_io_pin_constraint -pin_names $west -region left:[expr {$core_bottom + 2}]-$band_top -group -order
set_io_pin_constraint -pin_names $east -region right:[expr {$core_bottom + 2}]-$band_top -group -order

# clocks and reset at the southwest corner, then the test controls and the TAP
set corner {clk rst_n scan_clk0 scan_clk1 scan_clk2 scan_clk3 tap_tck scan_mode scan_en tap_trst_n tap_tms tap_tdi tap_tdo tap_tdo_en}
set_io_pin_constraint -pin_names $corner -region bottom:0-[expr {$core_left + 12}] -group -order

# Put each scan group's chain ports under its stripe, a quarter of the core each
set groups $::env(SCAN_GROUPS)
set chains $::env(CHAINS_PER_GROUP)
set stripe [expr {$width / $groups}]
for {set group 0} {$group < $groups} {incr group} {
    set pins {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set index [expr {$group * $chains + $chain}]
        lappend pins "scan_in\[$index\]" "scan_out\[$index\]"
    }
    set middle [expr {$core_left + ($group + 0.5) * $stripe}]
    set_io_pin_constraint -pin_names $pins -region bottom:[expr {$middle - 4}]-[expr {$middle + 4}] -group -order
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192

# Report and save
report_design_area
write_db $build/floorplan/$::env(DESIGN).odb
