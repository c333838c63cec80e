# SLVT share of the netlist

lassign $argv netlist limit
if {$netlist eq "" || $limit eq ""} {
    puts "usage: tclsh check_slvt.tcl NETLIST MAX_PERCENT"
    exit 2
}
if {![file exists $netlist]} {
    puts "FAIL slvt_share: netlist $netlist is missing"
    exit 1
}
puts "Counting standard cells in $netlist"

# Count instances of kit cells by Vt. Taps, fillers and decaps carry no logic and are
# left out, as are the macros.
set counts [dict create R 0 L 0 SL 0]
set physical 0
set file [open $netlist]
while {[gets $file line] >= 0} {
    if {![regexp {^\s*(\w+)_ASAP7_75t_(R|L|SL)\s+\S} $line -> cell vt]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
        incr physical
        continue
    }
    dict incr counts $vt
}
close $file

set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$total == 0} {
    puts "FAIL slvt_share: no standard cells found in $netlist"
    exit 1
}
foreach {vt name} {SL SLVT L LVT R RVT} {
    puts [format "  %-5s %7d  %5.2f%%" $name [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}]]
}
puts "  $physical physical-only cells left out"

set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share <= $limit} {
    puts [format "PASS slvt_share: %.2f%% of %d instances are SLVT, at most %s%%" $share $total $limit]
} else {
    puts [format "FAIL slvt_share: %.2f%% of %d instances are SLVT, at most %s%%" $share $total $limit]
    exit 1
}
