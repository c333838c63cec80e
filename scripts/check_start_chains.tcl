# Starting utilization and scan chain balance

set failures 0
proc result {ok name detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}
proc um {value} { return [expr {$value / 1000.0}] }

# Utilization at the floorplan: synthesized cells, taps and macros over the core
set target [expr {100.0 * $::env(START_UTIL)}]
set tolerance $::env(START_UTIL_TOLERANCE)
set odb_file $::env(FLOORPLAN_ODB)
if {![file exists $odb_file]} {
    result 0 start_utilization "floorplan database $odb_file is missing"
} else {
    puts "Reading $odb_file"
    set db [odb::dbDatabase_create]
    odb::read_db $db $odb_file
    set block [[$db getChip] getBlock]
    set cells 0.0
    set taps 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
            set taps [expr {$taps + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {100.0 * ($cells + $taps + $macros) / $core_area}]
    puts [format "  cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.3f x %.3f um = %.1f um2" \
        $cells $taps $macros [um [$core dx]] [um [$core dy]] $core_area]
    result [expr {abs($utilization - $target) <= $tolerance}] start_utilization \
        [format "%.2f%%, target %.0f%% within %.1f points" $utilization $target $tolerance]
}

# Chain lengths from the scan-chain description. A chain starts at a line
# "chain NAME" and holds the flop names below it, or states its length on that line.
set descriptions [glob -nocomplain $::env(CHAIN_DESCRIPTION)]
if {[llength $descriptions] == 0} {
    result 0 chain_balance "no scan-chain description matches $::env(CHAIN_DESCRIPTION); the chains are not stitched yet"
} else {
    set description [lindex [lsort $descriptions] 0]
    puts "Reading $description"
    set lengths [dict create]
    set chain ""
    set file [open $description]
    while {[gets $file line] >= 0} {
        set line [string trim $line]
        if {[regexp -nocase {^chain\s+(\S+)(.*)$} $line -> chain rest]} {
            dict set lengths $chain 0
            if {[regexp -nocase {(length|flops)\D*(\d+)} $rest -> word count]} {
                dict set lengths $chain $count
                set chain ""
            }
        } elseif {$line eq "" || [string index $line 0] eq "#"} {
            continue
        } elseif {[regexp -nocase {^(excluded|kept out|end)} $line]} {
            set chain ""
        } elseif {$chain ne ""} {
            dict incr lengths $chain
        }
    }
    close $file
    if {[dict size $lengths] == 0} {
        result 0 chain_balance "no chain found in $description"
    } else {
        set counts [dict values $lengths]
        set shortest [tcl::mathfunc::min {*}$counts]
        set longest [tcl::mathfunc::max {*}$counts]
        dict for {name count} $lengths {
            puts "  chain $name: $count flops"
        }
        result [expr {[dict size $lengths] == $::env(SCAN_CHAINS)}] chain_count \
            "[dict size $lengths] chains, want $::env(SCAN_CHAINS)"
        result [expr {$longest - $shortest <= 1 && $shortest > 0}] chain_balance \
            "lengths $shortest to $longest flops, at most one apart"
    }
}

if {$failures} {
    puts "check_start_chains: FAIL ($failures)"
    exit 1
}
puts "check_start_chains: PASS"
