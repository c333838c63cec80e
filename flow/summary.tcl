# Stage summaries after the clock tree

# Write the instance count, area, utilization and slack at both corners
proc write_stage_summary {channel stage} {
    set block [ord::get_db_block]
    set cell_area 0.0
    set macro_area 0.0
    set fill 0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] eq "CORE_SPACER"} {
            incr fill
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / 1e6}]
    puts $channel "stage $stage"
    puts $channel "instances [llength [$block getInsts]], cells $cells without fill, fill cells $fill"
    puts $channel [format "cell area %.1f um2, macro area %.1f um2, core %.1f um2, utilization %.1f%%" \
        $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
    foreach corner {slow fast} {
        puts $channel [format "%s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
}

# Collect the clock pins that a clock net reaches through clock buffers, inverters and gates
proc clock_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            set output [expr {[$master findMTerm GCLK] ne "NULL" ? "GCLK" : "Y"}]
            if {[$master isBlock] || ([$master isSequential] && $output ne "GCLK")} {
                lappend sinks [$iterm getName]
            } elseif {[[$iterm getInst] findITerm $output] ne "NULL"} {
                set next [[[$iterm getInst] findITerm $output] getNet]
                if {$next ne "NULL"} {
                    lappend nets $next
                }
            }
        }
    }
    return $sinks
}

# Latest rising-edge clock arrival at each sink, at the slow corner, in ps
proc sink_latencies {sinks} {
    set latencies {}
    foreach name $sinks {
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {$arrival ne "" && abs($arrival) < 1e20} {
            lappend latencies $arrival
        }
    }
    return $latencies
}

# Write the insertion delay and skew of each scan group's tree and of clk over all four
proc write_clock_summary {channel groups} {
    set block [ord::get_db_block]
    set all {}
    for {set group 0} {$group < $groups} {incr group} {
        set latencies [sink_latencies [clock_sinks [$block findNet test_clock$group]]]
        lappend all {*}$latencies
        set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        puts $channel [format "group %d: %d sinks, latency %.1f to %.1f ps (mean %.1f), skew %.1f ps" $group \
            [llength $latencies] [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $mean \
            [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]]
    }
    puts $channel [format "clk: %d sinks, insertion delay %.1f ps, skew %.1f ps (slow corner, with derates)" \
        [llength $all] [tcl::mathfunc::max {*}$all] \
        [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
}
