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

# route globally again, as the mission-mode repair left it, without the clock rule
source flow/ndr.tcl
set clock_ndr [take_clock_ndr]
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) 0.25
global_route -congestion_iterations 100 -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing

# hold repair in capture mode, then slews and loads
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set cells([$inst getName]) [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
# Report the capture-mode hold endpoints by launch and capture group before repair
source flow/hold_crossings.tcl
set crossings [open $reports/route_hold_crossings.rpt w]
report_hold_crossings $crossings 10 $::env(SCAN_GROUPS)
close $crossings
puts [read [open $reports/route_hold_crossings.rpt]]

# Repair on the global routes without incremental routing, estimating the nets that it
# changes from placement, as the global-route stage does (flow/global_repair.tcl)
est::set_parasitics_src placement
source flow/mission_paths.tcl
set protected [protect_nets $build/route-global/mission_critical_nets.txt]
set repair_start [clock seconds]
repair_timing -hold -hold_margin 10 -verbose
set repair_time [expr {[clock seconds] - $repair_start}]

# Buffer the D pins that hold repair leaves under its margin (RSZ-0064). In run clean-3 it
# stopped at +5.1 ps on one endpoint, where it undid each of its own moves again. A BUFx2
# adds about 30 ps at SS, so a pin gets one only where mission-mode setup, as the global
# route stage left it, has 45 ps or more. insert_buffer needs the names, or it crashes.
set mission [dict create]
set record [open $build/route-global/mission_setup.rpt]
foreach line [split [read $record] \n] {
    if {[regexp {^(\S+) .* (-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin slack]} {
        dict set mission $pin $slack
    }
}
close $record
set hold_buffers 0
set held_back {}
for {set round 0} {$round < 3} {incr round} {
    set pins [dict create]
    foreach path [find_timing_paths -path_delay min -corner fast -slack_max 10 -group_path_count 1000 \
        -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        dict set pins [get_full_name $pin] $pin
    }
    set inserted 0
    dict for {name pin} $pins {
        if {![dict exists $mission $name] || [dict get $mission $name] < 45 || \
            [catch {insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
                -buffer_name capture_hold$hold_buffers -net_name capture_hold$hold_buffers}]} {
            lappend held_back $name
            continue
        }
        incr hold_buffers
        incr inserted
    }
    if {!$inserted} break
}
set held_back [lsort -unique $held_back]
release_nets $protected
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
global_route -congestion_iterations 100 -congestion_report_file $reports/route_repair_congestion.rpt
estimate_parasitics -global_routing
set summary [open $reports/global_route_summary.rpt a]
puts $summary "capture-mode hold repair on the global routes: $repair_time s"
puts $summary "after hold repair on the global routes, capture mode, with $hold_buffers buffers at pins under the margin,\
    [llength $held_back] pins held back for mission setup: $held_back"
write_stage_summary $summary global_route_capture
close $summary
puts [read [open $reports/global_route_summary.rpt]]

# Route globally once more with the clock rule, for the detailed router's guides
give_clock_ndr $clock_ndr
global_route -congestion_iterations 100 -congestion_report_file $reports/route_ndr_congestion.rpt

# Stop here to judge the capture-mode repair before the long detailed route
if {[info exists ::env(STOP_BEFORE_DETAIL)]} {
    exit
}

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
