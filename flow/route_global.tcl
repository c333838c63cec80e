# Global routing and repair in mission mode
source flow/kit.tcl
source flow/summary.tcl
source flow/slew.tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $build/route-global $reports
read_db $build/cts/$::env(DESIGN).odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/flow.sdc

# Route globally on M2 to M7 and stop on any overflow. The tracks are derated as at placement.
source flow/ndr.tcl
set clock_ndr [take_clock_ndr]
puts "[llength $clock_ndr] clock nets routed globally without their rule"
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

# Repair setup at the slow corner, then hold at both corners with a margin, on the global
# routes, so that the routed layout needs little or no ECO. Only the new and resized cells
# are legalized; every other cell is locked meanwhile and then given back its status.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set cells([$inst getName]) [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
source flow/global_repair.tcl
est::set_parasitics_src placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose

# Recover power on the paths with slack by downsizing and RVT for LVT, then repair any
# path that this left under the margin. The recovery reads no slew margin: in run clean-2
# it took all 396 buffers of the scan_en and tap_trst_n trees, whose paths have three
# cycles, down to BUFx2 (leaf slews of about 640 ps at SS), and the route stage then
# mended them with 964 buffers. The trees are held out of it.
set trees [get_cells fanout_*]
set_dont_touch $trees
foreach inst [$block getInsts] {
    set recovered([$inst getName]) [[$inst getMaster] getName]
}
route_and_estimate $reports/route_repair_congestion.rpt
repair_timing -recover_power 100 -setup_margin 15 -verbose
unset_dont_touch $trees

# Give the cells that the recovery resized back their size where a net they drive is now
# within repair's 10% margin of the slew limit, so that repair need not buffer it. In run
# clean-3 the recovery left 217 such nets, which repair mended with 362 buffers.
set slew_limit [expr {0.9 * 320.0}]
set over [slew_pins $slew_limit $reports/global_route_recovery_slew.rpt]
set recovery_over [llength $over]
set recovery_nets [llength [slew_drivers $block $over]]
set restored 0
for {set round 0} {$round < 3 && [llength $over]} {incr round} {
    set changed 0
    foreach name [slew_drivers $block $over] {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {[info exists recovered($name)] && $recovered($name) ne $master} {
            replace_cell $name $recovered($name)
            incr restored
            incr changed
        }
    }
    if {!$changed} break
    set over [slew_pins $slew_limit $reports/global_route_recovery_slew.rpt]
}
set_max_transition 320.0 [current_design]
set buffers_before [llength [$block getInsts]]
repair_design -slew_margin 10 -cap_margin 10
set summary [open $reports/global_route_summary.rpt a]
puts $summary [format "power recovery: %d pins of %d nets over %.0f ps of slew after it, %d cells given back\
 their size, %d pins over after that, %d buffers added by repair" $recovery_over $recovery_nets $slew_limit \
    $restored [llength $over] [expr {[llength [$block getInsts]] - $buffers_before}]]
close $summary
route_and_estimate $reports/route_repair_congestion.rpt
repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose
route_and_estimate $reports/route_repair_congestion.rpt
repair_timing -hold -hold_margin 10 -setup_margin 15 -verbose

# Repair setup once more on a fresh global route. Hold repair judges its buffers' nets from
# placement and took setup at SS from +15.2 ps to +2.0 ps in trial balance-2, and from +15.2
# to -0.2 ps in balance-1 with a setup margin of 15 ps. Buffer removal is left out, so that
# the hold buffers stay.
route_and_estimate $reports/route_repair_congestion.rpt
repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_buffer_removal -verbose
set summary [open $reports/global_route_summary.rpt a]
puts $summary "after repair on the global routes, mission mode"
write_stage_summary $summary global_route_repaired
close $summary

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

# Record the mission-mode setup slack of every endpoint for the route stage, which repairs
# hold in capture mode alone
estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end \
    -digits 1 > $build/route-global/mission_setup.rpt
source flow/mission_paths.tcl
write_critical_nets $build/route-global/mission_critical_nets.txt 60
give_clock_ndr $clock_ndr
write_db $build/route-global/$::env(DESIGN).odb
