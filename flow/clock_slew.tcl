# Clock-pin slew on the routed layout. Sign-off holds every register and SRAM clock pin to
# 60 ps at the typical corner; route-4 had 37 pins over (106.8 ps worst) on three nets: a
# far register on a level-2 tree net, a split net whose 30 registers run 133 um from end to
# end, and an SRAM collar's gated leaf. At the slow corner those pins read 5 to 9% above the
# typical one, so pins over the given slow-corner slew count. The register and SRAM clock
# pins of each such net are cut into clusters by halving along the longer side.
# - On a leaf net (clock pins alone), clusters span at most leaf_span um (half perimeter).
#   The one nearest the driver stays on it, and each other gets a copy of the driver, driven
#   from the driver's input net, so that its pins stay at the same depth of the tree (a
#   buffer below the driver made route-5a's latest clk sink 20 ps later).
# - On a net that also drives tree buffers, or on a leaf that stays one cluster, the clock
#   pins' clusters (at most max_span um) get a buffer each below the driver, at the depth of
#   the leaves beside them.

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

# Returns the number of buffers inserted; writes each net and cluster to the summary. The
# refresh script runs after each net: on placement estimates, an insert_buffer after the
# copies' odb edits stopped with EST-0104 (inconsistent parasitics state) until the wires
# were estimated again.
proc repair_clock_pin_slew {block limit_ps max_span_um leaf_span_um max_sinks buffer summary {refresh {}}} {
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
        set leaf 1
        set driver ""
        foreach pin [get_pins -of_objects $net] {
            set iterm [sta::sta_to_db_pin $pin]
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                continue
            }
            if {![dict exists $clock_pins [get_full_name $pin]]} {
                set leaf 0
                continue
            }
            lassign [pin_center $iterm] x y
            lappend items [list $pin $x $y]
        }
        set driver_inst [$driver getInst]
        set driver_master [$driver_inst getMaster]
        set copy [expr {$leaf && [string match BUF* [$driver_master getName]]}]
        if {$copy} {
            set clusters [clock_clusters $items [expr {$leaf_span_um * $dbu}] $max_sinks]
            set copy [expr {[llength $clusters] > 1}]
        }
        if {!$copy} {
            set clusters [clock_clusters $items [expr {$max_span_um * $dbu}] $max_sinks]
        }
        puts $summary "  $net_name: [llength [dict get $offenders $net_name]] pins over,\
            [llength $items] clock pins in [llength $clusters] clusters,\
            [expr {$copy ? "copies of the driver beside it" : "buffers below the driver"}]"
        if {$copy} {
            # the cluster nearest the driver keeps it
            lassign [pin_center $driver] driver_x driver_y
            set nearest -1
            set index 0
            foreach cluster $clusters {
                lassign [cluster_center $cluster] x y
                set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
                if {$nearest < 0 || $distance < $nearest_distance} {
                    set nearest $index
                    set nearest_distance $distance
                }
                incr index
            }
            set parent [[$driver_inst findITerm A] getNet]
            set index 0
            foreach cluster $clusters {
                if {$index != $nearest} {
                    lassign [cluster_center $cluster] x y
                    set copy_inst [odb::dbInst_create $block $driver_master clock_slew$inserted]
                    set copy_net [odb::dbNet_create $block clock_slew$inserted]
                    $copy_net setSigType CLOCK
                    [$copy_inst findITerm A] connect $parent
                    [$copy_inst findITerm Y] connect $copy_net
                    foreach item $cluster {
                        set iterm [sta::sta_to_db_pin [lindex $item 0]]
                        $iterm disconnect
                        $iterm connect $copy_net
                    }
                    $copy_inst setLocation [expr {int($x)}] [expr {int($y)}]
                    $copy_inst setPlacementStatus PLACED
                    incr inserted
                }
                incr index
            }
            uplevel #0 $refresh
            continue
        }
        foreach cluster $clusters {
            set pins [lmap item $cluster {lindex $item 0}]
            lassign [cluster_center $cluster] x y
            insert_buffer -buffer_cell $buffer -load_pins $pins -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
                -buffer_name clock_slew$inserted -net_name clock_slew$inserted
            incr inserted
        }
        uplevel #0 $refresh
    }
    return $inserted
}

proc cluster_center {cluster} {
    set sum_x 0
    set sum_y 0
    foreach item $cluster {
        incr sum_x [lindex $item 1]
        incr sum_y [lindex $item 2]
    }
    return [list [expr {double($sum_x) / [llength $cluster]}] [expr {double($sum_y) / [llength $cluster]}]]
}
