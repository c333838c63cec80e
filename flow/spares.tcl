# Spare cells for metal-only ECOs (specification, Spare cells)
#
# insert_spares puts one cluster of spare cells near each node of a grid over the
# standard-cell area, on free sites that it finds by querying the rows, the placed cells
# and the blockages, clear of the macros by SPARE_CLEARANCE and of the clock trunk
# channel along the south edge (SPARE_SOUTH_BAND). It runs at the start of placement,
# before global placement, so that the placer spreads the logic around the clusters.
#
# A cluster is two rows of cells (SPARE_ROW_A, SPARE_ROW_B). Every input of a cluster's
# gates, the spare flop's clock pin included, is tied to the cluster's TIELO cell; the
# outputs are left open, and the cluster's TIEHI cell is itself a spare. Cells are named
# spare_<cluster>_<cell>, nets spare_<cluster>_tie. Cells are LOCKED (FIXED in DEF) and nets
# don't-touch, so that repair, resizing, power recovery and buffering leave them alone;
# scan stitching takes only scan flops, and fill takes only free sites.

proc spare_um {value} {
    return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Free intervals of each row height, in database units: {y orient site height free}. Sites under a placed
# cell, a macro widened by the clearance, or a blockage (hard or soft) are taken.
proc spare_free_intervals {block clearance} {
    set taken [dict create]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        set margin [expr {[[$inst getMaster] isBlock] ? $clearance : 0}]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    # Rows cut around the macros come in segments: merge the segments of each height
    set by_y [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y0 [$box yMin]
        set y1 [$box yMax]
        set cuts {}
        foreach b $boxes {
            lassign $b bx0 by0 bx1 by1
            if {$by1 <= $y0 || $by0 >= $y1 || $bx1 <= [$box xMin] || $bx0 >= [$box xMax]} continue
            lappend cuts [list $bx0 $bx1]
        }
        set free {}
        set x [$box xMin]
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut cx0 cx1
            if {$cx0 > $x} {
                lappend free [list $x $cx0]
            }
            set x [expr {max($x, $cx1)}]
        }
        if {$x < [$box xMax]} {
            lappend free [list $x [$box xMax]]
        }
        if {[dict exists $by_y $y0]} {
            lassign [dict get $by_y $y0] orient site height old
            dict set by_y $y0 [list $orient $site $height [concat $old $free]]
        } else {
            dict set by_y $y0 [list [$row getOrient] [$row getSite] [expr {$y1 - $y0}] $free]
        }
    }
    set rows {}
    foreach y0 [lsort -integer [dict keys $by_y]] {
        lassign [dict get $by_y $y0] orient site height free
        lappend rows [list $y0 $orient $site $height [lsort -integer -index 0 $free]]
    }
    return $rows
}

# Left edge, on the row's site grid, of a run of width w nearest to x in a free list, or ""
proc spare_fit {free origin site x w} {
    set best ""
    foreach interval $free {
        lassign $interval x0 x1
        if {$x1 - $x0 < $w} continue
        set left [expr {min(max($x - $w / 2, $x0), $x1 - $w)}]
        # snap right onto the site grid, and back left if that ran over
        set left [expr {$origin + $site * int(ceil(double($left - $origin) / $site))}]
        if {$left + $w > $x1} {
            set left [expr {$left - $site}]
        }
        if {$left < $x0} continue
        if {$best eq "" || abs($left + $w / 2 - $x) < abs($best + $w / 2 - $x)} {
            set best $left
        }
    }
    return $best
}

# Take [x0, x1) out of a free list
proc spare_take {free x0 x1} {
    set out {}
    foreach interval $free {
        lassign $interval a b
        if {$b <= $x0 || $a >= $x1} {
            lappend out $interval
            continue
        }
        if {$a < $x0} {
            lappend out [list $a $x0]
        }
        if {$b > $x1} {
            lappend out [list $x1 $b]
        }
    }
    return $out
}

proc insert_spares {report} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set vt $::env(SPARE_VT)
    set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
    set clearance [expr {round($::env(SPARE_CLEARANCE) * $dbu)}]
    set core [$block getCoreArea]
    set south [expr {[$core yMin] + round($::env(SPARE_SOUTH_BAND) * $dbu)}]
    set rows [spare_free_intervals $block $clearance]
    set ::spare_cells {}
    set ::spare_nets {}

    # the two rows of a cluster, as masters, and their widths
    set layout {}
    foreach key {SPARE_ROW_A SPARE_ROW_B} {
        set masters {}
        set width 0
        foreach name $::env($key) {
            set master [$db findMaster ${name}_ASAP7_75t_$vt]
            if {$master eq "NULL"} {
                error "spare cell ${name}_ASAP7_75t_$vt is not in the libraries"
            }
            lappend masters $master
            incr width [$master getWidth]
        }
        lappend layout [list $masters $width]
    }

    # Nodes: the centres of an even grid whose pitch is at most SPARE_PITCH
    set nx [expr {int(ceil(double([$core dx]) / $pitch))}]
    set ny [expr {int(ceil(double([$core dy]) / $pitch))}]
    set px [expr {double([$core dx]) / $nx}]
    set py [expr {double([$core dy]) / $ny}]
    set radius_x [expr {$px / 2}]
    set radius_y [expr {$py / 2}]
    set clusters 0
    set skipped {}
    for {set j 0} {$j < $ny} {incr j} {
        for {set i 0} {$i < $nx} {incr i} {
            set x [expr {int([$core xMin] + ($i + 0.5) * $px)}]
            set y [expr {int([$core yMin] + ($j + 0.5) * $py)}]
            # Try the row pairs nearest the node first, then the x nearest it, within half a pitch
            set candidates {}
            for {set r 0} {$r < [llength $rows] - 1} {incr r} {
                lassign [lindex $rows $r] ya orient_a site_a height_a free_a
                lassign [lindex $rows [expr {$r + 1}]] yb orient_b site_b height_b free_b
                if {$ya < $south || $yb - $ya != $height_a} continue
                set middle [expr {$yb}]
                if {abs($middle - $y) > $radius_y} continue
                lappend candidates [list [expr {abs($middle - $y)}] $r]
            }
            set placed 0
            foreach candidate [lsort -real -index 0 $candidates] {
                set r [lindex $candidate 1]
                lassign [lindex $rows $r] ya orient_a site_a height_a free_a
                lassign [lindex $rows [expr {$r + 1}]] yb orient_b site_b height_b free_b
                set sw [$site_a getWidth]
                set la [spare_fit $free_a [$core xMin] $sw $x [lindex $layout 0 1]]
                set lb [spare_fit $free_b [$core xMin] $sw $x [lindex $layout 1 1]]
                if {$la eq "" || $lb eq ""} continue
                if {abs($la + [lindex $layout 0 1] / 2 - $x) > $radius_x || \
                    abs($lb + [lindex $layout 1 1] / 2 - $x) > $radius_x} continue
                set name [format "spare_%03d" $clusters]
                set tie_net [odb::dbNet_create $block ${name}_tie]
                $tie_net setSigType SIGNAL
                set cells {}
                foreach side {0 1} left [list $la $lb] ry [list $ya $yb] orient [list $orient_a $orient_b] {
                    set cx $left
                    foreach master [lindex $layout $side 0] {
                        regexp {^([A-Za-z0-9]+)_} [$master getName] -> kind
                        set inst [odb::dbInst_create $block $master ${name}_[string tolower $kind]]
                        $inst setOrient $orient
                        $inst setLocation $cx $ry
                        $inst setPlacementStatus LOCKED
                        incr cx [$master getWidth]
                        lappend cells $inst
                    }
                    set row_index [expr {$r + $side}]
                    set entry [lindex $rows $row_index]
                    lset rows $row_index 4 [spare_take [lindex $entry 4] $left $cx]
                }
                # tie every input to the TIELO cell, and leave the outputs open
                foreach inst $cells {
                    set master [$inst getMaster]
                    if {[string match TIELO* [$master getName]]} {
                        [$inst findITerm L] connect $tie_net
                        continue
                    }
                    foreach mterm [$master getMTerms] {
                        if {[$mterm getSigType] in {POWER GROUND}} continue
                        if {[$mterm getIoType] eq "INPUT"} {
                            [$inst findITerm [$mterm getName]] connect $tie_net
                        }
                    }
                }
                lappend ::spare_cells {*}$cells
                lappend ::spare_nets $tie_net
                incr clusters
                set placed 1
                break
            }
            if {!$placed} {
                lappend skipped [format "(%.1f, %.1f)" [spare_um $x] [spare_um $y]]
            }
        }
    }
    # Connect the supply pins before don't-touch, which global_connect respects
    global_connect
    foreach inst $::spare_cells {
        $inst setDoNotTouch 1
    }
    foreach net $::spare_nets {
        $net setDoNotTouch 1
    }

    puts $report [format "spare cells: grid %d x %d, pitch %.2f x %.2f um, %d clusters placed, %d nodes without room" \
        $nx $ny [spare_um $px] [spare_um $py] $clusters [llength $skipped]]
    puts $report "nodes without room (in or beside a macro, or in the trunk channel): [join $skipped { }]"
    return $clusters
}
