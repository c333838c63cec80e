# Hold repair in capture mode, then detailed routing
source flow/kit.tcl
source flow/summary.tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $build/route $reports
read_db $build/route-global/$::env(DESIGN).odb
source flow/setup.tcl
set ::clock_tree_built 1

# Capture mode's scan clocks are skewed against each other at their pins, so paths between
# groups need more hold than in mission mode, which has one clock. Its constraints cannot be
# read on top of mission mode's, whose port delays name other reference pins, so this stage
# is timed in capture mode alone; the ECO and final stages time mission mode.
read_sdc constraints/capture.sdc

# route globally again, as the mission-mode repair left it
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) 0.25
global_route -congestion_iterations 100 -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing

# hold repair in capture mode, then slews and loads
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set cells([$inst getName]) [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
global_route -start_incremental
repair_timing -hold -hold_margin 10 -verbose
repair_design -slew_margin 10 -cap_margin 10
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists cells($name)] && [lindex $cells($name) 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus [lindex $cells([$inst getName]) 1]
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/route_repair_congestion.rpt
estimate_parasitics -global_routing
set summary [open $reports/global_route_summary.rpt a]
puts $summary "after hold repair on the global routes, capture mode"
write_stage_summary $summary global_route_capture
close $summary
puts [read [open $reports/global_route_summary.rpt]]

# Route in detail
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
write_db $build/route/$::env(DESIGN).odb

# Report timing on the routed layout in capture mode, with wires still estimated from the
# global routes
estimate_parasitics -global_routing
set summary [open $reports/route_summary.rpt w]
write_stage_summary $summary route
puts $summary "router violations $violations"
close $summary
puts [read [open $reports/route_summary.rpt]]
