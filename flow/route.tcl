# Routing
source flow/kit.tcl
source flow/summary.tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $build/route $reports
read_db $build/cts/$::env(DESIGN).odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/flow.sdc

# Route globally on M2 to M7 and stop on any overflow. The tracks are derated as at placement.
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) 0.25
global_route -congestion_iterations 100 -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing

# Report timing on the global routes
set summary [open $reports/global_route_summary.rpt w]
write_stage_summary $summary global_route
write_clock_summary $summary $::env(SCAN_GROUPS)
close $summary
puts [read [open $reports/global_route_summary.rpt]]
report_checks -corner slow -path_delay max -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/global_route_setup_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/global_route_hold_paths.rpt

if {[info exists ::env(GLOBAL_ROUTE_ONLY)]} {
    write_db $build/route/global.odb
    exit
}

# Route in detail
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
write_db $build/route/$::env(DESIGN).odb

# Report timing on the routed layout, with wires still estimated from the global routes
estimate_parasitics -global_routing
set summary [open $reports/route_summary.rpt w]
write_stage_summary $summary route
puts $summary "router violations $violations"
close $summary
puts [read [open $reports/route_summary.rpt]]
