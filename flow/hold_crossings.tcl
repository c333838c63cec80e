# Hold endpoints by launch and capture clock

# Mean early clock arrival of a group's sinks at the fast corner, in ps
proc group_early_mean {group} {
    set sum 0.0
    set count 0
    foreach name [clock_sinks [[ord::get_db_block] findNet test_clock$group]] {
        set arrival [get_property [get_pins $name] arrival_min_rise]
        if {$arrival ne "" && abs($arrival) < 1e20} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : 0.0}]
}

# Count the endpoints under a hold margin at the fast corner for each pair of launch and
# capture clock, with the worst slack and the capture group's mean arrival less the launch
# group's. Clocks named scan_clk<n> belong to group n.
proc report_hold_crossings {channel margin groups} {
    set means {}
    for {set group 0} {$group < $groups} {incr group} {
        lappend means [group_early_mean $group]
    }
    puts $channel [format "group mean clock arrivals at FF, early: %s ps" [join [lmap mean $means {format %.1f $mean}] " "]]
    set pairs [dict create]
    set paths [find_timing_paths -path_delay min -corner fast -slack_max $margin -group_path_count 100000 \
        -endpoint_path_count 1]
    foreach path $paths {
        set launch [get_property [get_property $path startpoint_clock] name]
        set capture [get_property [get_property $path endpoint_clock] name]
        set slack [get_property $path slack]
        set key [list $launch $capture]
        if {[dict exists $pairs $key]} {
            lassign [dict get $pairs $key] count violators worst
        } else {
            lassign {0 0 1e9} count violators worst
        }
        incr count
        if {$slack < 0} {
            incr violators
        }
        dict set pairs $key [list $count $violators [expr {min($worst, $slack)}]]
    }
    puts $channel [format "%d endpoints under %.1f ps of hold at FF" [llength $paths] $margin]
    puts $channel [format "%-10s %-10s %8s %10s %10s %12s" launch capture under violating "worst ps" "latency ps"]
    foreach key [lsort [dict keys $pairs]] {
        lassign $key launch capture
        lassign [dict get $pairs $key] count violators worst
        set difference ""
        if {[regexp {^scan_clk(\d+)$} $launch -> from] && [regexp {^scan_clk(\d+)$} $capture -> to]} {
            set difference [format %.1f [expr {[lindex $means $to] - [lindex $means $from]}]]
        }
        puts $channel [format "%-10s %-10s %8d %10d %10.1f %12s" $launch $capture $count $violators $worst $difference]
    }
}
