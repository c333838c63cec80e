# Placement
source flow/kit.tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $build/place $build/ci $reports
read_db $build/scan/$::env(DESIGN).odb
source flow/setup.tcl
read_sdc constraints/flow.sdc

# Spare cells for metal-only ECOs, fixed ahead of global placement
source flow/spares.tcl
set report [open $reports/place_spares.rpt w]
insert_spares $report
close $report
puts [read [open $reports/place_spares.rpt]]

# For CI, place globally without the timing-driven passes, which take most of the
# stage's time and which its checks do not need, then legalize and stop
if {[info exists ::env(STOP_AFTER_GLOBAL)]} {
    global_placement -density $::env(PLACE_DENSITY)
    detailed_placement
    global_connect
    write_db $build/ci/$::env(DESIGN).odb
    exit
}

# Place globally, driven by timing
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Build buffer trees on scan_en and the TAP reset, the nets of over 64 loads besides the
# clocks. Global placement's repair buffers them as chains along their Steiner trees, so
# those buffers are taken off first.
source flow/fanout_tree.tcl
set report [open $reports/place_fanout.rpt w]
build_fanout_trees {scan_en tap_trst_n} BUFx4f_ASAP7_75t_L BUFx12f_ASAP7_75t_L 48 10 $report
close $report

# Buffer the ports. buffer_ports and repair_design skip a net under case analysis, so
# scan_mode stays free until the design repair is done.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
buffer_ports -inputs -outputs

# Give each constant load its own tie cell, since one tie cannot drive a net across the die
repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]
estimate_parasitics -placement

# Repair slew, capacitance and long wires only
repair_design
set_case_analysis 0 [get_ports scan_mode]

# Repair setup, with new buffers only on the failing paths
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the supply pins of the buffers and ties added since the power grid
global_connect
estimate_parasitics -placement

# Report timing at the slow corner, with OCV and uncertainty from the SDC
set summary [open $reports/place_summary.rpt w]
puts $summary "stage place"
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
puts $summary "instances [llength [$block getInsts]]"
puts $summary [format "cell area %.1f um2, macro area %.1f um2, core %.1f um2, utilization %.1f%%" \
    $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
foreach corner {slow fast} {
    puts $summary [format "%s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
close $summary
report_checks -corner slow -path_delay max -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/place_setup_paths.rpt
report_checks -corner slow -path_delay max -group_path_count 100 -format end -digits 1 \
    > $reports/place_setup_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
check_setup -verbose > $reports/place_check_setup.rpt

write_db $build/place/$::env(DESIGN).odb

# Route globally for the overflow figures. The track derating is set only now, since the
# placer reads it too and would inflate the cells for it.
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) 0.25
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
