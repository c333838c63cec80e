# Incremental global routing

# Close the incremental session, route every net globally again and open a new session.
# Incremental updates can drive an edge's usage below zero over a long session (GRT-0229,
# usage 65535 at gcell (445, 260) beside group 3's leaves, in the second setup repair of run
# balance-1 and its copies, and at (434, 256) after hold repair in run spares-1), and the
# session cannot go on after it: a global route called then stops on signal 6. A fresh
# session between the repairs keeps each one short.
proc fresh_incremental {report} {
    global_route -end_incremental -congestion_report_file $report
    global_route -congestion_iterations 100 -congestion_report_file $report
    estimate_parasitics -global_routing
    global_route -start_incremental
}
