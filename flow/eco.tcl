# Timing ECO on the routed layout, mission mode
source flow/kit.tcl
source flow/summary.tcl
source flow/slew.tcl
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

# Record each cell's master, place and status, and each net's pins, before any change, for
# the later sessions (flow/eco_nets.tcl)
source flow/eco_nets.tcl
record_layout $block $eco/route_cells.txt $eco/route_nets.txt
foreach inst [$block getInsts] {
    set cells([$inst getName]) [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Report timing before the repair
set summary [open $reports/eco_summary.rpt w]
puts $summary "before repair, routed layout extracted, mission mode"
write_stage_summary $summary route
close $summary

# Estimate the nets that the ECO changes from their placement
est::set_parasitics_src placement

# Balance the groups on the extracted wires, before any repair: the clock-tree stage
# balances on its wire model, which cannot know each trunk's coupling (run clean-5: 7.0 to
# 14.6 fF on trunk stages of equal length)
source flow/clock_tree.tcl
source flow/clock_balance.tcl
set last_stage [expr {[llength [lsearch -all -regexp [lmap inst [$block getInsts] {$inst getName}] {^clock_trunk0_[0-9]+$}]] - 1}]
set balance [open $reports/eco_balance.rpt w]
set balance_swaps [balance_groups $::env(SCAN_GROUPS) 5.0 60.0 $last_stage clock_delay_eco {} 17.5 $balance]
close $balance
set summary [open $reports/eco_summary.rpt a]
puts $summary "clock groups on the extracted wires: [exec tail -1 $reports/eco_balance.rpt]"
close $summary

# Check the clock pins against 60 ps at the slow corner on the routed wires. The clock-tree
# stage builds the tree to that limit, so this normally finds nothing; a pin over it gets a
# cluster buffer (flow/clock_slew.tcl) ahead of the timing repair.
source flow/clock_slew.tcl
set summary [open $reports/eco_summary.rpt a]
set clock_buffers [repair_clock_pin_slew $block 60 25 50 16 BUFx12f_ASAP7_75t_$::env(CLOCK_VT) $summary]
puts $summary "clock pins: $clock_buffers cluster buffers inserted"
close $summary

# Repair setup at the slow corner, then hold at both corners with a margin. The routed wires
# stay in place, so the repair times every net that it leaves alone from the extracted
# parasitics; the new nets are estimated from wire loads, and the margin covers that.
set clean [expr {$clock_buffers == 0 && $balance_swaps == 0}]
foreach corner {slow fast} {
    foreach side {max min} {
        if {[sta::worst_slack -$side -corner $corner] < 0} {
            set clean 0
        }
    }
}
# Pins whose slew at the slow corner, on the routed wires, is within 10% of the limit. On
# route-3, six pins behind two drivers reached 355 ps against 320 at sign-off, since the
# earlier repairs judged those nets from estimates.
set slew_margin 0.9
# the kit's Liberty limit, 320 ps, which the constraints leave as it is
set slew_limit [expr {$slew_margin * 320.0}]
set slew_pins [slew_pins $slew_limit $reports/eco_slew_before.rpt]
puts "[llength $slew_pins] pins over $slew_limit ps of slew"
if {[llength $slew_pins]} {
    set clean 0
}

# The next larger drive of a cell in its family and Vt, among the cells that repair may use
proc next_drive {master_name} {
    if {![regexp {^(.*x)([0-9]+)(p[0-9]+)?(f?)(_ASAP7_75t_[LRS])$} $master_name -> prefix drive fraction \
        fast suffix]} {
        return ""
    }
    set current [expr {$drive + ($fraction eq "" ? 0 : "0.[string range $fraction 1 end]")}]
    set best ""
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {![regexp {^(.*x)([0-9]+)(p[0-9]+)?(f?)(_ASAP7_75t_[LRS])$} $name -> p d f - s]
                || $p ne $prefix || $s ne $suffix || $f ne ""} continue
            # The scan flops stand in the dont-use list so that no repair adds one; a scan
            # flop may still take its stronger twin (clean-3: an SDFHx1 whose QN also feeds a
            # chain hop to the MBIST collar reached 343 ps at SS, against 320).
            set skip 0
            foreach pattern $::env(DONT_USE) {
                if {[string match $pattern $name] && ![string match SDFH* $name]} {
                    set skip 1
                }
            }
            if {$skip || $d <= $current} continue
            if {$best eq "" || $d < $best_drive} {
                set best $name
                set best_drive $d
            }
        }
    }
    return $best
}

# Size up the driver of each slow net, up to three steps
proc upsize_slew_drivers {block limit file} {
    set sized 0
    for {set round 0} {$round < 3} {incr round} {
        set drivers [slew_drivers $block [slew_pins $limit $file]]
        if {![llength $drivers]} break
        foreach name $drivers {
            set inst [$block findInst $name]
            set larger [next_drive [[$inst getMaster] getName]]
            if {$larger ne "" && ![$inst isDoNotTouch]} {
                puts "slew: $name [[$inst getMaster] getName] -> $larger"
                replace_cell $name $larger
                incr sized
            }
        }
    }
    return $sized
}

if {!$clean} {
    repair_timing -hold -hold_margin 10 -setup_margin 15 -verbose

    # A cell swap crashes in the global router's callbacks unless it holds routes (signal 11
    # in addDirtyNet), and the routes that it reads from a routed database reach only some
    # pins, which stops rebuffering and buffer removal (RSZ-0074). Setup is therefore
    # repaired after a global route, by sizing, Vt swaps and pin swaps alone.
    if {[sta::worst_slack -max -corner slow] < 0 || [llength $slew_pins]} {
        set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) 0.25
        global_route -congestion_iterations 100 -verbose
        set sized [upsize_slew_drivers $block $slew_limit $reports/eco_slew.rpt]
        set summary [open $reports/eco_summary.rpt a]
        puts $summary "slew: [llength $slew_pins] pins over [format %.0f $slew_limit] ps, $sized drivers sized up,\
            [llength [slew_pins $slew_limit $reports/eco_slew_after.rpt]] pins over after"
        close $summary
        if {[sta::worst_slack -max -corner slow] < 15} {
            repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_buffering -skip_buffer_removal \
                -skip_gate_cloning -verbose
        }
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
source flow/mission_paths.tcl
write_critical_nets $eco/mission_critical_nets.txt 60
write_db $eco/func.odb
