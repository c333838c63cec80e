# Clock group balancing

# Mean and latest clk arrival of a group's register and SRAM clock pins, in ps
proc group_arrivals {group} {
    set latencies [sink_latencies [clock_sinks [[ord::get_db_block] findNet test_clock$group]]]
    return [list [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] [tcl::mathfunc::max {*}$latencies]]
}

proc all_group_arrivals {groups} {
    set stats {}
    for {set group 0} {$group < $groups} {incr group} {
        lappend stats [group_arrivals $group]
    }
    return $stats
}

# Worst rising slew at the loads of an instance's output, at the slow corner, in ps
proc load_slew {inst} {
    set worst 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
    }
    return $worst
}

# Other drives for a group's root or last trunk stage, which change its delay without a
# change of wires. A larger drive can be the slower one.
set ::balance_swaps {
    clock_root       {BUFx6f BUFx12f BUFx16f BUFx24}
    clock_trunk_last {BUFx6f BUFx12f BUFx16f BUFx24}
}

# Put a delay buffer ahead of a group's root, 1 um south of it, and remove one again.
# insert_buffer takes the names as prefixes, so the buffer is found as the root's driver;
# returns its name.
proc add_root_delay {group prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set root [$block findInst clock_root$group]
    lassign [center [$root getBBox]] x y
    insert_buffer -buffer_cell [[clock_master BUFx16f] getName] -load_pins [get_pins clock_root$group/A] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 1.0}]] \
        -buffer_name $prefix -net_name ${prefix}_out
    set net [[$root findITerm A] getNet]
    $net setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    error "no delay buffer drives clock_root$group"
}

proc remove_root_delay {name} {
    set block [ord::get_db_block]
    set buffer [$block findInst $name]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

# Delay the groups whose mean clk arrival lies more than a tolerance ahead of the latest
# group's, by delay buffers ahead of the root and by swapping the root or last trunk buffer
# to another drive. A change is kept only if it fits: no group passes the latest group's
# mean, no sink passes the latest sink of all, and no load of a swapped buffer sees more
# than the slew limit. Of the swaps, the one that adds the most delay is taken.
#
# With insertion "measure", each delay buffer is tried and timed ahead of the swaps, and the
# refresh script runs after every change: a change on a net made in the same session drops
# its placement estimate (22 to 41 ps less delay on the clock-tree stage's trunks). With
# extracted parasitics, a swap keeps them, but a buffer put in and taken out again left its
# trunk net without them (run clean-5's routed layout: 20 to 32 ps less delay after it). So
# there insertion is a predicted stage delay in ps, and one buffer goes in ahead of the swaps
# only where the gap is at least that; its delay is first measured by the touch-up's
# extraction. Returns the number of changes.
proc balance_groups {groups tolerance slew_limit last_stage prefix refresh insertion channel} {
    set block [ord::get_db_block]
    set stats [all_group_arrivals $groups]
    set target [tcl::mathfunc::max {*}[lmap entry $stats {lindex $entry 0}]]
    set latest [tcl::mathfunc::max {*}[lmap entry $stats {lindex $entry 1}]]
    puts $channel [format "before: group means %s ps, latest sink %.1f ps, tolerance %.1f ps" \
        [join [lmap entry $stats {format %.1f [lindex $entry 0]}] " "] $latest $tolerance]
    set changes 0
    set predicted 0.0
    for {set group 0} {$group < $groups} {incr group} {
        lassign [lindex $stats $group] mean group_latest
        set gap [expr {$target - $mean}]
        if {$gap <= $tolerance} continue

        # Add measured delay buffers while one still fits into the gap
        while {$insertion eq "measure" && $gap > $tolerance} {
            set name [add_root_delay $group ${prefix}${group}_]
            uplevel #0 $refresh
            lassign [group_arrivals $group] trial_mean trial_latest
            set added [expr {$trial_mean - $mean}]
            puts $channel [format "  group %d trial: delay buffer %s adds %.1f ps, mean %.1f ps, latest %.1f ps" \
                $group $name $added $trial_mean $trial_latest]
            if {$added <= 0 || $trial_mean > $target || $trial_latest > $latest} {
                remove_root_delay $name
                uplevel #0 $refresh
                break
            }
            set mean $trial_mean
            set group_latest $trial_latest
            set gap [expr {$target - $mean}]
            incr changes
            puts $channel [format "group %d: delay buffer %s adds %.1f ps, mean %.1f ps, latest %.1f ps" \
                $group $name $added $mean $group_latest]
        }

        # Add one predicted delay buffer where the gap holds it
        if {$insertion ne "measure" && $gap >= $insertion && $group_latest + $insertion <= $latest} {
            set name [add_root_delay $group ${prefix}${group}_]
            set mean [expr {$mean + $insertion}]
            set group_latest [expr {$group_latest + $insertion}]
            set gap [expr {$target - $mean}]
            set predicted [expr {$predicted + $insertion}]
            incr changes
            puts $channel [format "group %d: delay buffer %s, predicted to add %.1f ps, mean about %.1f ps" \
                $group $name $insertion $mean]
        }

        # Take swaps one at a time while the gap exceeds half the tolerance. Each is judged by
        # the change that it makes to the group's timed arrivals, which holds after a
        # predicted delay buffer too.
        set candidates {}
        foreach {name kind} [list clock_root$group clock_root clock_trunk${group}_$last_stage clock_trunk_last] {
            set current [[[$block findInst $name] getMaster] getName]
            foreach master [dict get $::balance_swaps $kind] {
                if {![string match ${master}_* $current]} {
                    lappend candidates [list $name $master]
                }
            }
        }
        set taken {}
        while {$gap > $tolerance / 2.0} {
            lassign [group_arrivals $group] base_mean base_latest
            set best ""
            foreach candidate $candidates {
                lassign $candidate name master
                if {[lsearch -exact -index 0 $taken $name] >= 0} continue
                set inst [$block findInst $name]
                set original [$inst getMaster]
                $inst swapMaster [clock_master $master]
                uplevel #0 $refresh
                lassign [group_arrivals $group] trial_mean trial_latest
                set slew [load_slew $inst]
                $inst swapMaster $original
                uplevel #0 $refresh
                set added [expr {$trial_mean - $base_mean}]
                set trial_mean [expr {$mean + $added}]
                set trial_latest [expr {$group_latest + $trial_latest - $base_latest}]
                puts $channel [format "  group %d trial: %s to %s adds %.1f ps, mean %.1f ps, latest %.1f ps, load slew %.1f ps" \
                    $group $name $master $added $trial_mean $trial_latest $slew]
                if {$added <= 0 || $trial_mean > $target || $trial_latest > $latest || $slew > $slew_limit} continue
                if {$best eq "" || $added > [lindex $best 2]} {
                    set best [list $name $master $added $trial_mean $trial_latest $slew]
                }
            }
            if {$best eq ""} break
            lassign $best name master added mean group_latest slew
            [$block findInst $name] swapMaster [clock_master $master]
            uplevel #0 $refresh
            lappend taken $best
            set gap [expr {$target - $mean}]
            incr changes
            puts $channel [format "group %d: %s to %s adds %.1f ps, mean %.1f ps, latest %.1f ps, load slew %.1f ps" \
                $group $name $master $added $mean $group_latest $slew]
        }
        if {$gap > $tolerance} {
            puts $channel [format "group %d: %.1f ps behind the latest group's mean, no further change fits" \
                $group $gap]
        }
        lset stats $group [list $mean $group_latest]
    }

    # Time the result, unless a predicted buffer makes the tracked figures the better ones
    if {$predicted == 0} {
        set stats [all_group_arrivals $groups]
    }
    set means [lmap entry $stats {lindex $entry 0}]
    puts $channel [format "after: group means %s ps, spread %.1f ps, latest sink %.1f ps, %d changes%s" \
        [join [lmap mean $means {format %.1f $mean}] " "] \
        [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}] \
        [tcl::mathfunc::max {*}[lmap entry $stats {lindex $entry 1}]] $changes \
        [expr {$predicted > 0 ? ", predicted for the delay buffers" : ""}]]
    return $changes
}
