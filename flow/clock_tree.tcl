# Clock distribution procedures

proc clock_master {name} {
    return [[ord::get_db] findMaster ${name}_ASAP7_75t_$::env(CLOCK_VT)]
}

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_at {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# Add a clock buffer at a point, driven from a net; returns the net it drives
proc add_buffer {name master input x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    place_at $buffer $x $y
    return $net
}

# Point along a path that runs first along one axis and then along the other
proc path_point {x0 y0 x1 y1 fraction vertical_first} {
    set dx [expr {abs($x1 - $x0)}]
    set dy [expr {abs($y1 - $y0)}]
    set along [expr {($dx + $dy) * $fraction}]
    set sx [expr {$x1 >= $x0 ? 1 : -1}]
    set sy [expr {$y1 >= $y0 ? 1 : -1}]
    if {$vertical_first} {
        if {$along <= $dy} {
            return [list $x0 [expr {$y0 + $sy * $along}]]
        }
        return [list [expr {$x0 + $sx * ($along - $dy)}] $y1]
    }
    if {$along <= $dx} {
        return [list [expr {$x0 + $sx * $along}] $y0]
    }
    return [list $x1 [expr {$y0 + $sy * ($along - $dx)}]]
}

# Split items {x y ...} into parts of at most limit, halving across the longer side
proc bisect {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lsort -integer [lmap item $items {lindex $item 0}]]
    set ys [lsort -integer [lmap item $items {lindex $item 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [bisect [lrange $sorted $half end] $limit]]
}

proc centroid {items} {
    set sum_x 0
    set sum_y 0
    foreach item $items {
        incr sum_x [lindex $item 0]
        incr sum_y [lindex $item 1]
    }
    return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# Sink items {x y iterm} of the clock pins on a net
proc sink_items {net} {
    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [center [[$iterm getInst] getBBox]] x y
            lappend items [list $x $y $iterm]
        }
    }
    return $items
}

# Cluster sinks into leaves of at most leaf_size, each with a buffer at its middle driven
# from the given net; returns the number of leaves
proc build_leaves {prefix input sinks leaf_size} {
    set count 0
    foreach leaf [bisect $sinks $leaf_size] {
        lassign [centroid $leaf] x y
        # A BUFx12f here read the same latency on the global routes, for 60% more power
        set master [clock_master BUFx6f]
        set net [add_buffer ${prefix}_$count $master $input $x $y]
        foreach item $leaf {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $net
        }
        incr count
    }
    return $count
}
