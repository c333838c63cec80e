# Last hold repair on the ECO's routed layout, with every net extracted. The ECO judges the
# nets that it adds or changes from placement estimates, and route-5's layout came out of it
# with -2.7 ps of hold at the fast corner on shift paths of group 0 (the ECO had read +3.1 ps):
# its copies of a clock leaf's driver load a parent net whose extraction did not know them.
# Run once in mission mode (TOUCHUP_MODE=func), then in capture mode (capture); each repairs
# hold at both corners where it is under 9 ps (capture mode: 10 ps), unless TOUCHUP_REPAIR is
# 0. The capture session lists the changed nets, which flow/eco_route.sh then routes in the
# touch-up's own build folder. flow/touchup.sh runs the rounds.
source flow/kit.tcl
source flow/summary.tcl
set build $::env(BUILD)
set touch $build/touchup/eco
set reports $build/touchup/reports
set mode $::env(TOUCHUP_MODE)
file mkdir $touch $reports
if {$mode eq "func"} {
    read_db $build/eco/$::env(DESIGN).odb
} else {
    read_db $touch/func.odb
}
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? "constraints/flow.sdc" : "constraints/capture.sdc"}]
set block [ord::get_db_block]
foreach corner {slow fast} {
    read_spef -corner $corner $touch/routed.spef
}
source flow/eco_nets.tcl
if {$mode eq "func"} {
    record_layout $block $touch/route_cells.txt $touch/route_nets.txt
    set summary [open $reports/eco_summary.rpt w]
    puts $summary "touch-up round $::env(TOUCHUP_ROUND) on the routed layout, extracted"
} else {
    set summary [open $reports/eco_summary.rpt a]
}
est::set_parasitics_src placement

proc slacks {mode} {
    return [format "%s mode: slow setup WNS %.1f ps, slow hold WNS %.1f ps, fast hold WNS %.1f ps" $mode \
        [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
}
puts $summary "before: [slacks $mode]"
# Capture mode repairs to a wider margin: in run clean-2 the touch-up read 8.5 ps at the
# fast corner after its repair, where sign-off's extraction read 4.458 ps on a path between
# scan groups.
set threshold [expr {$mode eq "func" ? 9.0 : 10.0}]
set margin [expr {$mode eq "func" ? 11 : 12}]
if {$::env(TOUCHUP_REPAIR) && ([sta::worst_slack -min -corner slow] < $threshold
    || [sta::worst_slack -min -corner fast] < $threshold)} {
    source flow/mission_paths.tcl
    set protected [expr {$mode eq "capture" ? [protect_nets $touch/mission_critical_nets.txt] : {}}]
    set setup_margin [expr {$mode eq "func" ? 15 : 0}]
    repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -verbose
    release_nets $protected

    # Legalize the new cells alone
    set record [open $touch/route_cells.txt]
    while {[gets $record line] >= 0} {
        lassign $line name master location status
        set cells($name) [list $master $status]
    }
    close $record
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
    puts $summary "after hold repair: [slacks $mode]"
}

if {$mode eq "func"} {
    close $summary
    source flow/mission_paths.tcl
    write_critical_nets $touch/mission_critical_nets.txt 60
    write_db $touch/func.odb
    exit
}

# The nets that differ from the ECO's routed layout lose their wires and are routed again
set names [eco_changed_nets $block $touch]
foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set record [open $touch/changed_nets.txt w]
puts $record [join $names \n]
close $record
puts $summary "nets to route again [llength $names]"
close $summary
write_db $touch/repaired.odb
