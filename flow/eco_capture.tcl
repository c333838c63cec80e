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
    close $summary
    source flow/eco_nets.tcl
    set names [eco_changed_nets $block $eco]
    foreach name $names {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set record [open $eco/changed_nets.txt w]
    puts $record [join $names \n]
    close $record
    write_db $eco/repaired.odb
    exit
}

# Hold repair in capture mode, then slews and loads, which hold buffers can break. The
# routed database's guides reach only some pins of some nets and stop repair_design
# (RSZ-0074), so it works on placement estimates.
if {!$clean} {
    source flow/mission_paths.tcl
    set protected [protect_nets $eco/mission_critical_nets.txt]
    repair_timing -hold -hold_margin 10 -verbose
    release_nets $protected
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

# The changed nets lose their wires here and are routed in a session of their own
# (flow/eco_route.tcl), which can be repeated when the router stops on a pin without access
# point. Row neighbours keep their wires: on route-3, rerouting them as well (3,256 nets) left
# the router with 8,035 violations after its first pass and did not prevent that stop.
source flow/eco_nets.tcl
set names [eco_changed_nets $block $eco]
foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set record [open $eco/changed_nets.txt w]
puts $record [join $names \n]
close $record
puts $summary "nets to route again [llength $names]"
close $summary
write_db $eco/repaired.odb
