# Timing ECO on the routed layout, capture mode, then routing of the changed nets
source flow/kit.tcl
source flow/summary.tcl
set build $::env(BUILD)
set reports $build/reports
set eco $build/eco
read_db $eco/func.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/capture.sdc
set block [ord::get_db_block]

# The routed layout's parasitics. Nets that the mission-mode repair split or added have none
# that fit and are estimated from wire loads.
foreach corner {slow fast} {
    read_spef -corner $corner $eco/routed.spef
}

# Estimate the nets that the repair changes from their placement. Left to the global router,
# whose routes a routed database lacks, rebuffering and buffer removal crash (signal 11 in
# getPinGridPositions).
est::set_parasitics_src placement

# the routed layout's cells, as the mission-mode session found them
set record [open $eco/route_cells.txt]
while {[gets $record line] >= 0} {
    lassign $line name master location status
    set cells($name) [list $master $location $status]
}
close $record
proc changed_cells {block} {
    upvar cells cells
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![info exists cells($name)] || [lindex $cells($name) 0] ne [[$inst getMaster] getName]
            || [lindex $cells($name) 1] ne [$inst getLocation]} {
            lappend changed $inst
        }
    }
    return $changed
}

set summary [open $reports/eco_summary.rpt a]
set changed [llength [changed_cells $block]]
puts $summary "after mission-mode repair, $changed cells added, resized or moved"
foreach corner {slow fast} {
    puts $summary [format "capture mode, %s hold WNS %.1f ps" $corner [sta::worst_slack -min -corner $corner]]
}
set clean [expr {[sta::worst_slack -min -corner slow] >= 0 && [sta::worst_slack -min -corner fast] >= 0}]
if {$clean && $changed == 0} {
    puts $summary "setup and hold met in mission mode and hold in capture mode: the routed layout goes on unchanged"
    puts $summary "router violations 0"
    close $summary
    puts [read [open $reports/eco_summary.rpt]]
    write_db $eco/$::env(DESIGN).odb
    exit
}

# Hold repair in capture mode, then slews and loads, which hold buffers can break. The
# routed database's guides reach only some pins of some nets and stop repair_design
# (RSZ-0074), so it works on placement estimates.
if {!$clean} {
    repair_timing -hold -hold_margin 10 -verbose
}
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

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
puts $summary "cells added $added, resized $resized, removed $removed"

# Route the changes. With few changed cells, only the nets on them and on their row
# neighbours lose their wires, and the router keeps the rest. On route-2 the router then
# stopped on a pin without access point elsewhere (DRT-1231), so with many changed cells,
# or when that happens, every signal wire goes and the design is routed again from new
# global routes.
proc destroy_wires {block names} {
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
proc signal_nets {insts} {
    set names {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set names [$net getName] 1
            }
        }
    }
    return [dict keys $names]
}
proc reroute_all {block reports} {
    set names {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            lappend names [$net getName]
        }
    }
    destroy_wires $block $names
    global_route -congestion_iterations 100 -congestion_report_file $reports/eco_congestion.rpt -verbose
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
}
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) 0.25
set changed [changed_cells $block]
if {[llength $changed] > 500} {
    puts $summary "[llength $changed] cells changed: every net rerouted"
    flush $summary
    reroute_all $block $reports
} else {
    set bin 2000
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
            lappend bins([$box yMin],$x) $inst
        }
    }
    set neighbours {}
    foreach inst $changed {
        set box [$inst getBBox]
        for {set x [expr {([$box xMin] - 500) / $bin}]} {$x <= ([$box xMax] + 500) / $bin} {incr x} {
            if {![info exists bins([$box yMin],$x)]} continue
            foreach other $bins([$box yMin],$x) {
                set box2 [$other getBBox]
                if {[$box2 xMax] >= [$box xMin] - 500 && [$box2 xMin] <= [$box xMax] + 500} {
                    lappend neighbours $other
                }
            }
        }
    }
    set names [signal_nets [concat $changed $neighbours]]
    destroy_wires $block $names
    puts $summary "nets rerouted [llength $names]"
    flush $summary
    global_route -congestion_iterations 100 -congestion_report_file $reports/eco_congestion.rpt -verbose
    if {[catch {detailed_route -output_drc $reports/eco_drc.rpt -verbose 1} error]} {
        puts $summary "detailed routing of the changed nets stopped ($error): every net rerouted"
        flush $summary
        reroute_all $block $reports
    }
}
set violations [detailed_route_num_drvs]
write_db $eco/$::env(DESIGN).odb
puts $summary "router violations $violations"
close $summary
puts [read [open $reports/eco_summary.rpt]]
