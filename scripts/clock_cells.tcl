# Clock cells by role, their sizes and loads
source flow/kit.tcl
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]

# Name a clock cell's role from the name the clock-tree stage gave it
proc clock_role {inst} {
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} { return clock_gate }
    foreach role {trunk root tap subtap branch leaf delay} {
        if {[regexp "^clock_${role}\[0-9\]" $name]} { return $role }
    }
    if {[regexp {^clock_[A-Z][0-9]} $name]} { return macro_buffer }
    if {[regexp {^clock_} $name]} { return other }
    return ""
}

# Count the cells of each role and size, and the sinks that each drives
set count {}
set fanout {}
foreach inst [$block getInsts] {
    set role [clock_role $inst]
    if {$role eq ""} continue
    set output [expr {$role eq "clock_gate" ? "GCLK" : "Y"}]
    set net [[$inst findITerm $output] getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr sinks }
    }
    set size [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] ""]
    dict incr count "$role $size"
    dict set fanout "$role $size" [expr {([dict exists $fanout "$role $size"] ? [dict get $fanout "$role $size"] : 0) + $sinks}]
}
puts [format "%-14s %-10s %6s %12s" role cell count "mean fanout"]
foreach key [lsort [dict keys $count]] {
    lassign $key role size
    set number [dict get $count $key]
    puts [format "%-14s %-10s %6d %12.1f" $role $size $number [expr {double([dict get $fanout $key]) / $number}]]
}

# Registers clocked through a clock gate, found by walking up the clock buffers
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
set gated 0
set direct 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set driver [net_driver [$clock getNet]]
    while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set driver [net_driver [[$driver findITerm A] getNet]]
    }
    if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
        incr gated
    } else {
        incr direct
    }
}
puts [format "registers behind a clock gate %d of %d (%.1f%%)" $gated [expr {$gated + $direct}] \
    [expr {100.0 * $gated / ($gated + $direct)}]]
