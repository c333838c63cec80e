# Timing ECO on the routed layout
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
puts $summary "before repair, routed layout extracted"
write_stage_summary $summary route
flush $summary

proc timing_clean {sides} {
    foreach corner {slow fast} {
        foreach side $sides {
            if {[sta::worst_slack -$side -corner $corner] < 0} {
                return 0
            }
        }
    }
    return 1
}

# Remove the signal wires and route the design globally again. On a routed database the
# global router takes each net's route from its wires, and those reach only some pins of
# some nets, so the repair stops on them (RSZ-0074). The extracted parasitics stay with
# every net that the repair leaves alone. The tracks are derated as in the routing stage.
proc reroute_globally {block} {
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) 0.25
    global_route -congestion_iterations 100 -verbose
    global_route -start_incremental
}

# Record each cell's master and status
foreach inst [$block getInsts] {
    set cells([$inst getName]) [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Mission mode: repair setup at the slow corner, then hold at both corners with a margin,
# then slews and loads, which the hold buffers can break
set rerouted 0
if {![timing_clean {max min}]} {
    reroute_globally $block
    set rerouted 1
    repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
    repair_timing -hold -hold_margin 10 -verbose
    repair_design -slew_margin 10 -cap_margin 10
}

# Capture mode, whose scan clocks are skewed against each other at their pins: hold. The
# session stays in capture mode from here; the final stage times mission mode.
read_sdc constraints/capture.sdc
foreach corner {slow fast} {
    puts $summary [format "capture mode, %s hold WNS %.1f ps" $corner [sta::worst_slack -min -corner $corner]]
}
flush $summary
if {!$rerouted && [timing_clean {min}]} {
    puts $summary "setup and hold met at both corners in mission mode and hold in capture mode: no repair, the routed layout goes on unchanged"
    close $summary
    puts [read [open $reports/eco_summary.rpt]]
    write_db $eco/$::env(DESIGN).odb
    exit
}
if {!$rerouted} {
    reroute_globally $block
}
repair_timing -hold -hold_margin 10 -verbose
repair_design -slew_margin 10 -cap_margin 10

# Legalize the new and resized cells alone. Every other cell is locked meanwhile and then
# given back its own status.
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

# Count the changed cells
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists cells($name)]} {
        incr added
    } elseif {[lindex $cells($name) 0] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set removed [expr {[array size cells] + $added - [llength [$block getInsts]]}]
puts "ECO: $added cells added, $resized resized, $removed removed"

# Route the changed nets globally, then the whole design in detail
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]

write_db $eco/$::env(DESIGN).odb
puts $summary "cells added $added, resized $resized, removed $removed"
puts $summary "router violations $violations"
close $summary
puts [read [open $reports/eco_summary.rpt]]
