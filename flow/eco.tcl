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
    # Rebuffering on a routed database crashes in the global router (signal 11 in
    # getPinGridPositions), so setup is repaired by sizing, Vt swaps, pin swaps and the
    # removal of buffers, which includes hold buffers that capture mode no longer needs.
    repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffering -skip_gate_cloning -verbose
    repair_timing -hold -hold_margin 10 -verbose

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
