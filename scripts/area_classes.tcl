# Cell count and area by class
source flow/kit.tcl
set odb $::env(AREA_ODB)
read_db $odb
set block [ord::get_db_block]

# Name the class of an instance from its master and the name the tool that added it gave
proc cell_class {inst} {
    set master [$inst getMaster]
    set cell [$master getName]
    set name [$inst getName]
    if {[$master isBlock]} { return macro }
    if {[string match TAPCELL* $cell]} { return tap }
    if {[string match FILLER* $cell] || [string match DECAP* $cell]} { return fill }
    if {[string match TIE* $cell]} { return tie }
    if {[string match SDF* $cell]} { return scan_flop }
    if {[$master isSequential] && ![string match ICG* $cell]} { return flop }
    if {[string match ICG* $cell]} { return clock }
    if {[regexp {^(clock_|clkbuf|clkload|test_clock|cts)} $name]} { return clock }
    if {[regexp {_ASAP7_75t_SL$} $cell]} { return clock }
    if {[regexp {^(input|output)[0-9]+$} $name]} { return port_buffer }
    if {[regexp {^fanout_} $name]} { return fanout_tree }
    if {[regexp {^hold[0-9]+$} $name]} { return hold_buffer }
    if {[regexp {^(gain)[0-9]+$} $name]} { return gain_buffer }
    if {[regexp {^(wire|max_length|slew|split_load|load_slew)[0-9]+$} $name]} { return design_repair }
    if {[regexp {^(rebuffer|split|clone|sizeup|buffer)[0-9]+$} $name]} { return timing_repair }
    if {[regexp {^([a-z_]+)[0-9]+$} $name -> prefix] && [string match BUF* $cell]} { return other_buffer_$prefix }
    if {[string match BUF* $cell]} { return logic_buffer }
    if {[string match INV* $cell]} { return logic_inverter }
    return logic
}

# Count and add up by class and by threshold voltage
set members {}
set classes {}
set count {}
set total {}
set vt_count {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set class [cell_class $inst]
    dict incr classes $class 0
    dict lappend members $class [$inst getName]
    dict set count $class [expr {[dict exists $count $class] ? [dict get $count $class] + 1 : 1}]
    dict set total $class [expr {([dict exists $total $class] ? [dict get $total $class] : 0.0) + $area}]
    if {![$master isBlock] && $class ne "fill" && $class ne "tap"} {
        regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt
        dict set vt_count $vt [expr {[dict exists $vt_count $vt] ? [dict get $vt_count $vt] + 1 : 1}]
    }
}

# Report
puts "cell classes of $odb"
puts [format "%-28s %8s %10s" class cells "area um2"]
set cells 0
set cell_area 0.0
foreach class [lsort [dict keys $classes]] {
    puts [format "%-28s %8d %10.1f" $class [dict get $count $class] [dict get $total $class]]
    if {$class ne "fill" && $class ne "macro"} {
        incr cells [dict get $count $class]
        set cell_area [expr {$cell_area + [dict get $total $class]}]
    }
}
puts [format "%-28s %8d %10.1f" "standard cells without fill" $cells $cell_area]
foreach vt [lsort [dict keys $vt_count]] {
    puts [format "threshold %-4s %8d cells" $vt [dict get $vt_count $vt]]
}

# Power by class at the slow corner, from the parasitics and activity that AREA_SPEF and
# AREA_VCD name
if {![info exists ::env(AREA_VCD)]} {
    exit
}
read_sdc constraints/func.sdc
if {[info exists ::env(AREA_SPEF)]} {
    read_spef -corner slow $::env(AREA_SPEF)
}
if {$::env(AREA_VCD) eq "none"} {
    set_power_activity -global -activity 0.1 -duty 0.5
} else {
    read_vcd -scope $::env(AREA_VCD_SCOPE) $::env(AREA_VCD)
}
set report [file rootname $::env(AREA_OUT)]_power
report_power -corner slow > $report.rpt
puts [exec grep -E "^Group|^Sequential|^Combinational|^Clock|^Macro|^Total" $report.rpt]
puts [format "%-28s %10s %10s %10s %10s" class "internal" "switching" "leakage" "total (mW)"]
foreach class [lsort [dict keys $classes]] {
    if {$class eq "fill"} continue
    set instances [lmap name [dict get $members $class] {sta::find_instance $name}]
    report_power -corner slow -instances $instances -digits 6 > $report.$class.rpt
    set sums {0.0 0.0 0.0 0.0}
    set file [open $report.$class.rpt]
    while {[gets $file line] >= 0} {
        if {[llength $line] == 5 && [string is double -strict [lindex $line 0]]} {
            set sums [lmap sum $sums value [lrange $line 0 3] {expr {$sum + $value}}]
        }
    }
    close $file
    puts [format "%-28s %10.3f %10.3f %10.3f %10.3f" $class {*}[lmap sum $sums {expr {1000 * $sum}}]]
}
