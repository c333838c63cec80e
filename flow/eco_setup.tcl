# Setup repair in mission mode again, after the capture-mode hold repair, by sizing, Vt swaps
# and pin swaps alone. On route-3 the capture-mode hold buffers took a mission-mode path
# (weight.issue_pair to weight.s0_x) from +8.6 ps to -5.1 ps once routed, since a capture-mode
# session times its scan clocks at the tester's period and sees no setup on that path.
source flow/kit.tcl
source flow/summary.tcl
set build $::env(BUILD)
set reports $build/reports
set eco $build/eco
read_db $eco/repaired.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set block [ord::get_db_block]
foreach corner {slow fast} {
    read_spef -corner $corner $eco/routed.spef
}
est::set_parasitics_src placement

set summary [open $reports/eco_summary.rpt a]
puts $summary "after capture-mode repair, mission mode"
foreach corner {slow fast} {
    puts $summary [format "%s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
        [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
flush $summary

if {[sta::worst_slack -max -corner slow] < 0} {
    # cell swaps need the global router's routes (see flow/eco.tcl); it routes only the
    # nets that have no wires
    set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) 0.25
    global_route -congestion_iterations 100 -verbose

    # Routing the unrouted nets leaves every net on placement estimates (on route-3 the
    # session then read +51.8 ps of setup and -32.8 ps of hold): read the extracted
    # parasitics again
    foreach corner {slow fast} {
        read_spef -corner $corner $eco/routed.spef
    }
    puts $summary [format "after global routing, extracted parasitics read again: slow setup WNS %.1f ps, fast hold WNS %.1f ps" \
        [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
    flush $summary

    # Hold buffers keep their size and Vt: a faster one gives back the hold that capture mode needs
    set hold_buffers [get_cells -quiet hold*]
    set_dont_touch $hold_buffers
    repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_buffering -skip_buffer_removal \
        -skip_gate_cloning -verbose
    unset_dont_touch $hold_buffers
    if {[sta::worst_slack -min -corner fast] < 0 || [sta::worst_slack -min -corner slow] < 0} {
        repair_timing -hold -hold_margin 5 -verbose
    }

    # the routed layout's cells
    set record [open $eco/route_cells.txt]
    while {[gets $record line] >= 0} {
        lassign $line name master location status
        set cells($name) [list $master $location $status]
    }
    close $record

    # Legalize the new and resized cells alone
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
        $inst setPlacementStatus [lindex $cells([$inst getName]) 2]
    }
    check_placement -verbose

    # Every net on a cell that differs from the routed layout, and every net whose pins
    # differ, loses its wires (flow/eco_nets.tcl)
    source flow/eco_nets.tcl
    set names {}
    foreach name [eco_changed_nets $block $eco] {
        dict set names $name 1
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set record [open $eco/changed_nets.txt w]
    puts $record [join [dict keys $names] \n]
    close $record
    puts $summary [format "after setup repair: slow setup WNS %.1f ps, fast hold WNS %.1f ps; nets to route again %d" \
        [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] [dict size $names]]
    write_db $eco/repaired.odb
} else {
    puts $summary "setup met: no change"
}
close $summary
