# Placement checks for CI
source flow/kit.tcl
read_db $::env(CHECK_ODB)
source flow/setup.tcl
set block [ord::get_db_block]
set failures 0
proc result {ok name detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

# Each mode reads without a warning, such as a pattern that matches nothing, and its
# check_setup is clean, with no unconstrained endpoint, unclocked register or missing delay
foreach mode $::env(CI_MODES) {
    utl::redirectStringBegin
    read_sdc constraints/$mode.sdc
    set messages [lsearch -all -inline [split [utl::redirectStringEnd] "\n"] *WARNING*]
    result [expr {[llength $messages] == 0}] sdc_$mode "[llength $messages] warnings [lrange $messages 0 4]"
    utl::redirectStringBegin
    check_setup -verbose
    set report [string trim [utl::redirectStringEnd]]

    # Leave out the spare flops, whose clock pins are tied low (specification, Spare cells)
    set spare_clocks [lsearch -all -regexp [split $report \n] {^\s*spare_[0-9]+_dffhqnx1/CLK$}]
    set kept {}
    foreach line [split $report \n] {
        if {[regexp {^\s*spare_[0-9]+_dffhqnx1/CLK$} $line]} continue
        if {[regexp {There are ([0-9]+) unclocked register/latch pins} $line -> count] && \
            $count == [llength $spare_clocks]} continue
        lappend kept $line
    }
    set report [string trim [join $kept \n]]
    result [expr {$report eq ""}] constrained_$mode [expr {$report eq "" ? \
        "check_setup clean but for [llength $spare_clocks] spare flops" : $report}]
}

# Every macro is placed and fixed inside the core, on the manufacturing grid, and overlaps nothing
set core [$block getCoreArea]
set macros [lsearch -all -inline -not -exact [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}}] ""]
foreach macro $macros {
    set box [$macro getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
        [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    set grid [expr {[$box xMin] % 1 == 0 && [$box yMin] % 1 == 0}]
    set clear 1
    foreach other $macros {
        if {$other eq $macro} continue
        set b [$other getBBox]
        if {[$box xMin] < [$b xMax] && [$box xMax] > [$b xMin] && [$box yMin] < [$b yMax] && [$box yMax] > [$b yMin]} {
            set clear 0
        }
    }
    result [expr {[$macro isFixed] && $inside && $grid && $clear}] macro_[$macro getName] \
        "[$macro getPlacementStatus], [expr {$inside ? "inside" : "outside"}] the core, [expr {$clear ? "no overlap" : "overlapping"}]"
}

# Every supply pin is on its net, and each supply net forms one connected grid
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
        }
    }
}
result [expr {$open == 0}] supply_pins "$open unconnected supply pins"
foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net} message]}]
    result $ok supply_$net [expr {$ok ? "connected" : $message}]
}

if {$failures} {
    puts "ci_checks: FAIL ($failures)"
    exit 1
}
puts "ci_checks: PASS"
