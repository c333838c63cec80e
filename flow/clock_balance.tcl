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

# Put a delay buffer ahead of a group's root, 1 um south of it.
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

# Delay the groups whose mean clk arrival lies more than a tolerance ahead of the latest
# group's, by a delay buffer ahead of the root and by swapping the root or last trunk buffer
# to another drive. A change is kept only if it fits: no group passes the latest group's
# mean, no sink passes the latest sink of all, and no load of a swapped buffer sees more
# than the slew limit.
#
# The delay buffer goes in first, and only where the gap holds the given stage delay, which
# it is not measured against: taken out again, a trial buffer left its trunk net without
# parasitics on release 1.3's extracted layout (20 to 32 ps less delay). The swaps are then
# tried one at a time and timed, and the one that adds the most delay is taken, judged by
# the change that it makes to the group's arrivals. The refresh script runs after every
# swap, since a swap on a net made in the same session drops its placement estimate (22 to
# 41 ps less delay on the clock-tree stage's trunks). Where the groups still spread over the
# tolerance after that, the latest group takes the swap that speeds it up most without
# passing the next group. Returns the number of changes.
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

        # Add one predicted delay buffer where the gap holds it
        if {$gap >= $insertion && $group_latest + $insertion <= $latest} {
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

    # Where the groups still spread over the tolerance, speed up the latest group by the swap
    # that moves it earliest without passing the next group's mean
    set means [lmap entry $stats {lindex $entry 0}]
    set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
    if {$spread > $tolerance} {
        set group [lsearch -exact $means [tcl::mathfunc::max {*}$means]]
        lassign [lindex $stats $group] mean group_latest
        set next [tcl::mathfunc::max {*}[lreplace $means $group $group]]
        lassign [group_arrivals $group] base_mean base_latest
        set best ""
        foreach name [list clock_root$group clock_trunk${group}_$last_stage] {
            set inst [$block findInst $name]
            set original [$inst getMaster]
            foreach master [lsort -unique [concat {*}[dict values $::balance_swaps]]] {
                if {[string match ${master}_* [$original getName]]} continue
                $inst swapMaster [clock_master $master]
                uplevel #0 $refresh
                lassign [group_arrivals $group] trial_mean trial_latest
                set slew [load_slew $inst]
                $inst swapMaster $original
                uplevel #0 $refresh
                set added [expr {$trial_mean - $base_mean}]
                puts $channel [format "  group %d trial: %s to %s adds %.1f ps, load slew %.1f ps" \
                    $group $name $master $added $slew]
                if {$added >= 0 || $mean + $added < $next || $slew > $slew_limit} continue
                if {$best eq "" || $added < [lindex $best 2]} {
                    set best [list $name $master $added $slew]
                }
            }
        }
        if {$best ne ""} {
            lassign $best name master added slew
            [$block findInst $name] swapMaster [clock_master $master]
            uplevel #0 $refresh
            lset stats $group [list [expr {$mean + $added}] [expr {$group_latest + $added}]]
            incr changes
            puts $channel [format "group %d, the latest: %s to %s adds %.1f ps, mean %.1f ps, load slew %.1f ps" \
                $group $name $master $added [expr {$mean + $added}] $slew]
        }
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
