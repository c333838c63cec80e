# Spare cluster removal for the spare check's own test

puts "Reading $::env(SPARES_ODB)"
set db [odb::dbDatabase_create]
odb::read_db $db $::env(SPARES_ODB)
set block [[$db getChip] getBlock]

# Find the centre of the logic area: the mean of the placed standard cells, or of the spares
# while no standard cell is placed yet
set sum_x 0
set sum_y 0
set count 0
set spare_x 0
set spare_y 0
set spare_count 0
set clusters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced] || [$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
        dict lappend clusters $cluster $x $y
        incr spare_x $x
        incr spare_y $y
        incr spare_count
    } else {
        incr sum_x $x
        incr sum_y $y
        incr count
    }
}
if {[dict size $clusters] == 0} {
    error "no placed spare cluster in $::env(SPARES_ODB)"
}
if {$count == 0} {
    set sum_x $spare_x
    set sum_y $spare_y
    set count $spare_count
}
set centre_x [expr {$sum_x / $count}]
set centre_y [expr {$sum_y / $count}]

# Pick the cluster nearest the centre
set centres [dict create]
set best ""
foreach {cluster points} $clusters {
    set x 0
    set y 0
    foreach {px py} $points {
        incr x $px
        incr y $py
    }
    set n [expr {[llength $points] / 2}]
    set x [expr {$x / $n}]
    set y [expr {$y / $n}]
    dict set centres $cluster [list $x $y]
    set d [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$best eq "" || $d < $best_distance} {
        set best $cluster
        set best_distance $d
    }
}
lassign [dict get $centres $best] best_x best_y
puts [format "Centre of the logic area (%.2f, %.2f) um, nearest cluster spare_%s at (%.2f, %.2f) um" \
    [expr {$centre_x / 1000.0}] [expr {$centre_y / 1000.0}] $best [expr {$best_x / 1000.0}] [expr {$best_y / 1000.0}]]

# Take its neighbours too when BREAK_RADIUS is set. One missing cluster leaves every cell within
# one grid pitch of a spare, so only a wider hole can break the spacing limit.
set radius 0
if {[info exists ::env(BREAK_RADIUS)] && $::env(BREAK_RADIUS) ne ""} {
    set radius [expr {round($::env(BREAK_RADIUS) * 1000)}]
}
set doomed {}
foreach {cluster centre} $centres {
    lassign $centre x y
    if {$cluster eq $best || abs($x - $best_x) + abs($y - $best_y) <= $radius} {
        lappend doomed $cluster
    }
}

# Remove the cells and tie nets, which must first lose their don't-touch flags
foreach cluster $doomed {
    set net [$block findNet spare_${cluster}_tie]
    if {$net eq "NULL"} {
        error "cluster spare_$cluster has no net spare_${cluster}_tie"
    }
    $net setDoNotTouch 0
    set removed 0
    foreach inst [$block getInsts] {
        if {[string match spare_${cluster}_* [$inst getName]]} {
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    odb::dbNet_destroy $net
    lassign [dict get $centres $cluster] x y
    puts [format "Removed %d cells and net spare_%s_tie at (%.2f, %.2f) um" $removed $cluster [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

puts "Writing $::env(BROKEN_ODB)"
odb::write_db $db $::env(BROKEN_ODB)
