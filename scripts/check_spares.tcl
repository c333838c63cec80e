# Spare cell check

set failures 0
proc result {ok name detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}
proc finish {} {
    if {$::failures} {
        puts "check_spares: FAIL ($::failures)"
        exit 1
    }
    puts "check_spares: PASS"
    exit 0
}
proc um {value} { return [expr {$value / 1000.0}] }
proc location {x y} { return [format "(%.2f, %.2f) um" [um $x] [um $y]] }

# Worst Manhattan distance from the cells {name x y ...} to the nearest point of one spare type.
# The spares are binned in squares of side size from (x0, y0), and each cell searches outward one
# ring of bins at a time. A ring is skipped once the distance from the cell to the edge of the
# rings already searched is no less than the best found. A cell also stops as soon as it finds a
# spare within both the worst distance so far and the limit, since it can then change neither the
# worst cell nor the count of cells beyond the limit.
proc worst_distance {cells bins_name size x0 y0 rings limit} {
    upvar 1 $bins_name bins
    set worst -1
    set worst_cell ""
    set nearest_spare ""
    set beyond 0
    set unreached 0
    foreach {name x y} $cells {
        set bx [expr {($x - $x0) / $size}]
        set by [expr {($y - $y0) / $size}]
        set enough [expr {min($worst, $limit)}]
        set best -1
        set spare ""
        for {set r 0} {$r <= $rings} {incr r} {
            if {$r == 0} {
                set keys [list $bx,$by]
            } else {
                set keys {}
                set low [expr {$by - $r}]
                set high [expr {$by + $r}]
                for {set i [expr {$bx - $r}]} {$i <= $bx + $r} {incr i} {
                    lappend keys $i,$low $i,$high
                }
                set low [expr {$bx - $r}]
                set high [expr {$bx + $r}]
                for {set j [expr {$by - $r + 1}]} {$j < $by + $r} {incr j} {
                    lappend keys $low,$j $high,$j
                }
            }
            foreach key $keys {
                if {![info exists bins($key)]} continue
                foreach {spare_name sx sy} $bins($key) {
                    set d [expr {abs($sx - $x) + abs($sy - $y)}]
                    if {$best < 0 || $d < $best} {
                        set best $d
                        set spare $spare_name
                    }
                }
            }
            if {$best >= 0 && $best <= $enough} break
            set bound [expr {min($x - $x0 - ($bx - $r) * $size, $x0 + ($bx + $r + 1) * $size - $x,
                $y - $y0 - ($by - $r) * $size, $y0 + ($by + $r + 1) * $size - $y)}]
            if {$best >= 0 && $bound >= $best} break
        }
        if {$best < 0} {
            incr unreached
            continue
        }
        if {$best > $limit} {
            incr beyond
        }
        if {$best > $worst} {
            set worst $best
            set worst_cell [list $name $x $y]
            set nearest_spare $spare
        }
    }
    return [list $worst $worst_cell $nearest_spare $beyond $unreached]
}

# Read the database and the settings
set start [clock milliseconds]
if {![info exists ::env(SPARES_ODB)] || ![file exists $::env(SPARES_ODB)]} {
    result 0 load "SPARES_ODB is not set or its database is missing"
    finish
}
set missing {}
foreach name {SPARE_ROW_A SPARE_ROW_B SPARE_VT SPARE_CLEARANCE SPARE_SOUTH_BAND SPARE_SPACING SPARE_PITCH} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    result 0 settings "not set in the environment: $missing"
    finish
}
puts "Reading $::env(SPARES_ODB)"
set db [odb::dbDatabase_create]
odb::read_db $db $::env(SPARES_ODB)
set block [[$db getChip] getBlock]
set dbu [[$db getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set clearance [expr {round($::env(SPARE_CLEARANCE) * $dbu)}]
set south [expr {[$core yMin] + round($::env(SPARE_SOUTH_BAND) * $dbu)}]
set limit [expr {round($::env(SPARE_SPACING) * $dbu)}]
set kinds {}
foreach name [concat $::env(SPARE_ROW_A) $::env(SPARE_ROW_B)] {
    dict set kinds ${name}_ASAP7_75t_$::env(SPARE_VT) $name
}

# Collect the spares: every cell named spare_ and every cell on a spare net
set spares [dict create]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        dict set spares [$inst getName] $inst
    }
}
foreach net [$block getNets] {
    if {![string match spare_* [$net getName]]} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        dict set spares [$inst getName] $inst
    }
}
if {[dict size $spares] == 0} {
    result 0 spares_present "no cell named spare_ and no spare net in the database"
    finish
}

# Sort the other cells. Macros, well taps, fill, decaps, end caps and antenna diodes are skipped.
set macros {}
set skipped [dict create macro 0 tap 0 fill 0 endcap 0 antenna 0]
set cells {}
set unplaced 0
set unexpected {}
foreach inst [$block getInsts] {
    if {[dict exists $spares [$inst getName]]} continue
    set master [$inst getMaster]
    set type [$master getType]
    set master_name [$master getName]
    if {[$master isBlock]} {
        lappend macros $inst
        dict incr skipped macro
    } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $master_name]} {
        dict incr skipped tap
    } elseif {$type eq "CORE_SPACER" || [string match FILLER* $master_name] || [string match DECAP* $master_name]} {
        dict incr skipped fill
    } elseif {[string match ENDCAP* $type]} {
        dict incr skipped endcap
    } elseif {$type eq "CORE_ANTENNACELL"} {
        dict incr skipped antenna
    } elseif {$type ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        lappend unexpected "[$inst getName] ($master_name, $type)"
    } elseif {![$inst isPlaced]} {
        incr unplaced
    } else {
        set box [$inst getBBox]
        lappend cells [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
set placed [expr {[llength $cells] / 3}]
puts "  [dict size $spares] spare cells, $placed placed standard cells, $unplaced unplaced"
puts "  skipped: [join [lmap {class count} $skipped {string cat "$count $class"}] {, }]"
result [expr {[llength $unexpected] == 0}] cell_classes \
    "[llength $unexpected] cells of a class that is neither logic nor physical only [join [lrange $unexpected 0 4] {, }]"
result [expr {$placed > 0 && $unplaced == 0}] placed_cells \
    "$placed standard cells placed, $unplaced unplaced and left out of the distance check"

# Check every spare and group it by type, cluster and region
set columns 4
set rows 3
set region_cells [lrepeat [expr {$columns * $rows}] 0]
set by_type [dict create]
set clusters [dict create]
set broken [dict create]
set broken_cells 0
set examples {}
set points [dict create]
set tie_nets [dict create]
foreach {name inst} $spares {
    set master [$inst getMaster]
    set master_name [$master getName]
    set problems {}

    # name and type
    if {![regexp {^([A-Za-z0-9]+)_} $master_name -> kind]} {
        set kind $master_name
    }
    dict incr by_type $kind
    if {[regexp {^spare_([0-9]{3,})_([a-z0-9]+)$} $name -> cluster cell_kind]} {
        dict lappend clusters $cluster $inst
    } else {
        set cluster ""
        set cell_kind ""
    }
    if {$cell_kind ne [string tolower $kind]} {
        lappend problems name "name $name"
    }
    if {![dict exists $kinds $master_name]} {
        lappend problems type "type $master_name"
    }

    # status and don't-touch
    if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
        lappend problems status "status [$inst getPlacementStatus]"
    }
    if {![$inst isDoNotTouch]} {
        lappend problems dont_touch "not don't-touch"
    }

    # inputs on the cluster's TIELO, outputs open
    set tie [expr {[$master getType] eq "CORE_TIELOW"}]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [$mterm getName]
        if {[$mterm getIoType] eq "INPUT"} {
            if {$net eq "NULL"} {
                lappend problems inputs "$pin open"
                continue
            }
            set drivers {}
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    lappend drivers [[$other getInst] getName] [[[$other getInst] getMaster] getType]
                }
            }
            lassign $drivers driver driver_type
            if {[llength $drivers] != 2 || $driver_type ne "CORE_TIELOW" || $cluster eq "" || \
                ![string match spare_${cluster}_* $driver]} {
                lappend problems inputs "$pin on [$net getName], not on the cluster's TIELO"
            } else {
                dict set tie_nets [$net getName] $cluster
            }
        } elseif {$tie} {
            if {$net eq "NULL"} {
                lappend problems outputs "$pin open"
            } else {
                dict set tie_nets [$net getName] $cluster
            }
        } elseif {$net ne "NULL"} {
            lappend problems outputs "$pin on [$net getName]"
        }
    }

    # placement: in the core, above the south band and clear of the macros
    if {![$inst isPlaced]} {
        lappend problems placement unplaced
    } else {
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
            lappend problems placement "outside the core"
        }
        if {[$box yMin] < $south} {
            lappend problems south_band "in the south band at [location [$box xMin] [$box yMin]]"
        }
        foreach macro $macros {
            set keep [$macro getBBox]
            set gap [expr {max([$keep xMin] - [$box xMax], [$box xMin] - [$keep xMax], [$keep yMin] - [$box yMax], [$box yMin] - [$keep yMax])}]
            if {$gap < $clearance} {
                lappend problems clearance [format "%.3f um from %s" [um $gap] [$macro getName]]
            }
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend points $master_name $name $x $y
        set column [expr {min($columns - 1, max(0, ($x - [$core xMin]) * $columns / [$core dx]))}]
        set row [expr {min($rows - 1, max(0, ($y - [$core yMin]) * $rows / [$core dy]))}]
        set region [expr {$row * $columns + $column}]
        lset region_cells $region [expr {[lindex $region_cells $region] + 1}]
    }

    if {[llength $problems]} {
        foreach rule [lsort -unique [lmap {rule text} $problems {set rule}]] {
            dict incr broken $rule
        }
        if {[llength $examples] < 8} {
            lappend examples "$name ($master_name): [join [lmap {rule text} $problems {set text}] {, }]"
        }
        incr broken_cells
    }
}

# Check that each tie net serves its own cluster alone and is don't-touch
set foreign {}
foreach {net_name cluster} $tie_nets {
    set net [$block findNet $net_name]
    set outsiders [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![string match spare_${cluster}_* [[$iterm getInst] getName]]} {
            incr outsiders
        }
    }
    if {$outsiders || ![$net isDoNotTouch]} {
        lappend foreign "$net_name ($outsiders other loads, don't-touch [$net isDoNotTouch])"
    }
}

# Print the types
puts "  type        cells"
foreach kind [lsort [dict keys $by_type]] {
    puts [format "  %-10s %6d" $kind [dict get $by_type $kind]]
}

# Place each cluster by the mean of its cells, and count clusters by region
set region_clusters [lrepeat [expr {$columns * $rows}] 0]
set incomplete {}
foreach cluster [lsort [dict keys $clusters]] {
    set sum_x 0
    set sum_y 0
    set count 0
    set names {}
    foreach inst [dict get $clusters $cluster] {
        lappend names [[$inst getMaster] getName]
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    if {[lsort $names] ne [lsort [dict keys $kinds]]} {
        lappend incomplete "spare_$cluster ([llength $names] cells)"
    }
    if {$count == 0} continue
    set column [expr {min($columns - 1, max(0, ($sum_x / $count - [$core xMin]) * $columns / [$core dx]))}]
    set row [expr {min($rows - 1, max(0, ($sum_y / $count - [$core yMin]) * $rows / [$core dy]))}]
    set region [expr {$row * $columns + $column}]
    lset region_clusters $region [expr {[lindex $region_clusters $region] + 1}]
}

# Print the regions, numbered west to east and south to north
puts "  region  x (um)            y (um)            cells  clusters"
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set region [expr {$row * $columns + $column}]
        set x0 [expr {[$core xMin] + $column * [$core dx] / double($columns)}]
        set y0 [expr {[$core yMin] + $row * [$core dy] / double($rows)}]
        puts [format "  %-6d  %7.2f - %7.2f  %7.2f - %7.2f  %5d  %8d" [expr {$region + 1}] \
            [um $x0] [um [expr {$x0 + [$core dx] / double($columns)}]] \
            [um $y0] [um [expr {$y0 + [$core dy] / double($rows)}]] \
            [lindex $region_cells $region] [lindex $region_clusters $region]]
    }
}

# Counts: clusters numbered from 000 without a gap, each with one cell of every type
set count [dict size $clusters]
set numbers [lsort -integer [lmap cluster [dict keys $clusters] {scan $cluster %d}]]
set gaps {}
set expected 0
foreach number $numbers {
    while {$expected < $number && [llength $gaps] < 5} {
        lappend gaps [format %03d $expected]
        incr expected
    }
    set expected [expr {$number + 1}]
}
set detail "$count clusters"
if {$count > 0} {
    append detail [format ", numbered %03d to %03d" [lindex $numbers 0] [lindex $numbers end]]
}
set ok [expr {$count > 0 && [llength $gaps] == 0 && [lindex $numbers 0] == 0}]
if {[llength $gaps]} {
    append detail ", missing [join $gaps { }]"
}
if {[info exists ::env(SPARE_CLUSTERS)] && $::env(SPARE_CLUSTERS) ne ""} {
    set ok [expr {$ok && [string is integer -strict $::env(SPARE_CLUSTERS)] && $count == $::env(SPARE_CLUSTERS)}]
    append detail ", expected $::env(SPARE_CLUSTERS)"
}
result $ok clusters $detail
set mismatched {}
foreach {master_name kind} $kinds {
    set number [expr {[dict exists $by_type $kind] ? [dict get $by_type $kind] : 0}]
    if {$number != $count} {
        lappend mismatched "$kind $number"
    }
}
foreach kind [dict keys $by_type] {
    if {$kind ni [dict values $kinds]} {
        lappend mismatched "$kind [dict get $by_type $kind] (not a spare type)"
    }
}
set detail "[dict size $kinds] types, $count cells of each wanted, [llength $incomplete] clusters incomplete"
if {[llength $mismatched]} {
    append detail ", counts off: [join $mismatched {, }]"
}
if {[llength $incomplete]} {
    append detail ", [join [lrange $incomplete 0 4] {, }]"
}
result [expr {[llength $mismatched] == 0 && [llength $incomplete] == 0}] types $detail

# Rules
set detail [format "%d of %d spare cells break a rule (name, type, status, don't-touch, inputs on the\
    cluster's TIELO, open outputs, %.1f um from macros, above the %.1f um south band)" \
    $broken_cells [dict size $spares] [um $clearance] [um [expr {$south - [$core yMin]}]]]
if {$broken_cells} {
    append detail ", by rule: [join [lmap {rule number} $broken {string cat "$rule $number"}] {, }]"
}
result [expr {$broken_cells == 0}] rules $detail
foreach example $examples {
    puts "  $example"
}
result [expr {[llength $foreign] == 0}] tie_nets \
    "[dict size $tie_nets] tie nets, [llength $foreign] with a load outside their cluster or not don't-touch [join [lrange $foreign 0 4] {, }]"

# Distance from every placed standard cell to the nearest spare of each type
set search_start [clock milliseconds]
set size [expr {round($::env(SPARE_PITCH) * $dbu)}]
set x0 [$core xMin]
set y0 [$core yMin]
set rings [expr {max([$core dx], [$core dy]) / $size + 1}]
foreach master_name [dict keys $kinds] {
    set kind [dict get $kinds $master_name]
    if {$placed == 0} {
        result 0 distance_$kind "no placed standard cell to measure from ($unplaced unplaced)"
        continue
    }
    if {![dict exists $points $master_name]} {
        result 0 distance_$kind "no placed spare of this type"
        continue
    }
    array unset bins
    foreach {name x y} [dict get $points $master_name] {
        lappend bins([expr {($x - $x0) / $size}],[expr {($y - $y0) / $size}]) $name $x $y
    }
    lassign [worst_distance $cells bins $size $x0 $y0 $rings $limit] worst worst_cell nearest beyond unreached
    lassign $worst_cell cell_name cell_x cell_y
    result [expr {$worst <= $limit && $worst >= 0 && $beyond == 0 && $unreached == 0}] distance_$kind \
        [format "worst %.2f um, limit %.2f um, at %s %s (nearest %s), %d cells beyond the limit" \
        [um $worst] [um $limit] $cell_name [location $cell_x $cell_y] $nearest $beyond]
}
set now [clock milliseconds]
puts [format "  distance search %.2f s for %d cells and %d types, check %.2f s in all" \
    [expr {($now - $search_start) / 1000.0}] $placed [dict size $kinds] [expr {($now - $start) / 1000.0}]]

finish
