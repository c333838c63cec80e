# Clock-pin slew on the routed layout. Sign-off holds every register and SRAM clock pin to
# 60 ps at the typical corner; route-4 had 37 pins over (106.8 ps worst) on three nets: a
# far register on a level-2 tree net, a split net whose 30 registers run 133 um from end to
# end, and an SRAM collar's gated leaf. At the slow corner those pins read 5 to 9% above the
# typical one, so pins over the given slow-corner slew count. The register and SRAM clock
# pins of each such net are cut into clusters of at most max_span um (half perimeter) and
# max_sinks pins by halving along the longer side, and each cluster gets a buffer at its
# centre, one level below the net's driver.

proc pin_center {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# items: {sta_pin x y}
proc clock_clusters {items max_span max_sinks} {
    set xs {}
    set ys {}
    foreach item $items {
        lappend xs [lindex $item 1]
        lappend ys [lindex $item 2]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= 1 || ($width + $height <= $max_span && [llength $items] <= $max_sinks)} {
        return [list $items]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [clock_clusters [lrange $sorted 0 [expr {$half - 1}]] $max_span $max_sinks] \
        [clock_clusters [lrange $sorted $half end] $max_span $max_sinks]]
}

# Returns the number of buffers inserted; writes each net and cluster to the summary
proc repair_clock_pin_slew {block limit_ps max_span_um max_sinks buffer summary} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set offenders {}
    set worst 0
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
        }
        if {$slew > $limit_ps} {
            set net [get_nets -of_objects $pin]
            dict lappend offenders [get_full_name $net] $pin
        }
    }
    puts $summary [format "clock pins: worst slew %.1f ps at the slow corner; %d nets with pins over %.0f ps" \
        $worst [dict size $offenders] $limit_ps]
    set clock_pins {}
    foreach pin [all_registers -clock_pins] {
        dict set clock_pins [get_full_name $pin] 1
    }
    set inserted 0
    foreach net_name [dict keys $offenders] {
        set net [get_nets $net_name]
        set items {}
        foreach pin [get_pins -of_objects $net] {
            set name [get_full_name $pin]
            if {![dict exists $clock_pins $name]} continue
            set iterm [sta::sta_to_db_pin $pin]
            lassign [pin_center $iterm] x y
            lappend items [list $pin $x $y]
        }
        set clusters [clock_clusters $items [expr {$max_span_um * $dbu}] $max_sinks]
        puts $summary "  $net_name: [llength [dict get $offenders $net_name]] pins over, [llength $items] clock pins in [llength $clusters] clusters"
        foreach cluster $clusters {
            set pins {}
            set sum_x 0
            set sum_y 0
            foreach item $cluster {
                lassign $item pin x y
                lappend pins $pin
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {double($sum_x) / [llength $cluster] / $dbu}]
            set y [expr {double($sum_y) / [llength $cluster] / $dbu}]
            insert_buffer -buffer_cell $buffer -load_pins $pins -location [list $x $y] \
                -buffer_name clock_slew$inserted -net_name clock_slew$inserted
            incr inserted
        }
    }
    return $inserted
}
