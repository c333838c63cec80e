# Repair on the global routes

# Route every net globally and time the routes. The repairs that follow estimate the nets
# that they change from placement, and the other nets keep their global routes. Incremental
# global routing is not used: its updates drove an edge's usage below zero in each trial of
# release 1.4 (GRT-0228 and GRT-0229, usage 65535 at gcells (437, 265) to (445, 260), in the
# setup and hold repairs after power recovery), and the session cannot go on after it.
proc route_and_estimate {report} {
    global_route -congestion_iterations 100 -congestion_report_file $report
    estimate_parasitics -global_routing
    est::set_parasitics_src placement
}
