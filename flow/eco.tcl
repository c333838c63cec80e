# Timing ECO on the routed layout, mission mode
source flow/kit.tcl
source flow/summary.tcl
set build $::env(BUILD)
set reports $build/reports
set eco $build/eco
file mkdir $eco $reports
read_db $build/route/$::env(DESIGN).odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set block [ord::get_db_block]

# Read the routed layout's parasitics, extracted in a session of their own, for each corner
foreach corner {slow fast} {
    read_spef -corner $corner $eco/routed.spef
}

# Estimate the nets that the repair changes from their placement
est::set_parasitics_src placement

# Report timing before the repair
set summary [open $reports/eco_summary.rpt w]
puts $summary "before repair, routed layout extracted, mission mode"
write_stage_summary $summary route
close $summary

# Record each cell's master, place and status for the capture-mode session
set record [open $eco/route_cells.txt w]
foreach inst [$block getInsts] {
    puts $record [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    set cells([$inst getName]) [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
close $record

# Repair setup at the slow corner, then hold at both corners with a margin. The routed wires
# stay in place, so the repair times every net that it leaves alone from the extracted
# parasitics; the new nets are estimated from wire loads, and the margin covers that.
set clean 1
foreach corner {slow fast} {
    foreach side {max min} {
        if {[sta::worst_slack -$side -corner $corner] < 0} {
            set clean 0
        }
    }
}
if {!$clean} {
    repair_timing -hold -hold_margin 10 -verbose

    # A cell swap crashes in the global router's callbacks unless it holds routes (signal 11
    # in addDirtyNet), and the routes that it reads from a routed database reach only some
    # pins, which stops rebuffering and buffer removal (RSZ-0074). Setup is therefore
    # repaired after a global route, by sizing, Vt swaps and pin swaps alone.
    if {[sta::worst_slack -max -corner slow] < 0} {
        set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) 0.25
        global_route -congestion_iterations 100 -verbose
        repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffering -skip_buffer_removal \
            -skip_gate_cloning -verbose
    }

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
        $inst setPlacementStatus [lindex $cells([$inst getName]) 1]
    }
    check_placement -verbose
}
write_db $eco/func.odb
