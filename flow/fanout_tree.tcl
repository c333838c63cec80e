# Buffer trees for high-fanout signal nets

source flow/clock_tree.tcl

# Load items {x y iterm} of a net's input pins
proc load_items {net} {
    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [center [[$iterm getInst] getBBox]] x y
            lappend items [list $x $y $iterm]
        }
    }
    return $items
}

# Split items {x y ...} into ceil(count / limit) parts of nearly equal size, cutting across
# the longer side in proportion to the parts on each side
proc split_items {items limit} {
    set count [llength $items]
    set parts [expr {($count + $limit - 1) / $limit}]
    if {$parts <= 1} {
        return [list $items]
    }
    set xs [lsort -integer [lmap item $items {lindex $item 0}]]
    set ys [lsort -integer [lmap item $items {lindex $item 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set cut [expr {int(round(double($count) * ($parts / 2) / $parts))}]
    return [concat [split_items [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
        [split_items [lrange $sorted $cut end] $limit]]
}

# Build a tree on one net: leaves of at most leaf_limit loads at the loads' centroid, then
# levels of at most branch_limit buffers until the driver sees no more than branch_limit.
# Returns the number of buffers added.
proc build_fanout_tree {net leaf_master branch_master leaf_limit branch_limit} {
    set block [ord::get_db_block]
    set base [string map {[ _ ] _ . _ / _} [$net getName]]
    set items [load_items $net]
    set limit $leaf_limit
    set master $leaf_master
    set level 0
    set added 0
    while {[llength $items] > $limit} {
        set next {}
        set index 0
        foreach part [split_items $items $limit] {
            lassign [centroid $part] x y
            set name fanout_${base}_${level}_[incr index]
            set buffer [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block ${name}_out]
            foreach item $part {
                set iterm [lindex $item 2]
                $iterm disconnect
                $iterm connect $output
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            place_at $buffer $x $y
            lappend next [list $x $y [$buffer findITerm A]]
            incr added
        }
        set items $next
        set limit $branch_limit
        set master $branch_master
        incr level
    }
    return $added
}

# Build trees on the named nets, after taking off the buffers that earlier repair put there
proc build_fanout_trees {names leaf_master branch_master leaf_limit branch_limit report} {
    set block [ord::get_db_block]
    set leaf_master [[ord::get_db] findMaster $leaf_master]
    set branch_master [[ord::get_db] findMaster $branch_master]
    set total 0
    foreach name $names {
        set net [$block findNet $name]
        set buffers [buffers_below $net]
        if {[llength $buffers]} {
            remove_buffers {*}[lmap inst $buffers {$inst getName}]
        }
        set loads [llength [load_items $net]]
        set added [build_fanout_tree $net $leaf_master $branch_master $leaf_limit $branch_limit]
        puts $report [format "%-16s %6d loads, %4d earlier buffers removed, %4d tree buffers" \
            $name $loads [llength $buffers] $added]
        incr total $added
    }
    return $total
}

# Buffers that drive a net's loads, directly or through other buffers
proc buffers_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match BUF* [$master getName]] && [$master getMTermCount] <= 4} {
            lappend found $inst
            lappend found {*}[buffers_below [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}
