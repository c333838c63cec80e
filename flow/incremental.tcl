# Incremental global routing

# Run a repair command in the incremental global-routing session. The incremental update can
# drive an edge's usage below zero (GRT-0229, usage 65535 at gcell (445, 260) beside group
# 3's subtaps, in the second setup repair of run balance-1 and its copies); then the session
# is closed, every net is routed globally again, and the command runs once more.
proc incremental_repair {command} {
    if {![catch {uplevel #0 $command} message]} {
        return
    }
    if {![string match "*GRT-0229*" $message]} {
        error $message
    }
    puts "GRT-0229 in the incremental session: routing globally again, then again: $command"
    catch {global_route -end_incremental}
    global_route -congestion_iterations 100
    estimate_parasitics -global_routing
    global_route -start_incremental
    uplevel #0 $command
}

# Close the session, and route every net again where the closing update meets GRT-0229
proc end_incremental {report} {
    if {![catch {global_route -end_incremental -congestion_report_file $report} message]} {
        return
    }
    if {![string match "*GRT-0229*" $message]} {
        error $message
    }
    puts "GRT-0229 at the end of the incremental session: routing globally again"
    global_route -congestion_iterations 100 -congestion_report_file $report
}
