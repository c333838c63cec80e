# Read-data gate check
source flow/kit.tcl
read_db $::env(GATES_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit [expr {$::env(GATES_DISTANCE_UM) * $dbu}]
set failures 0
puts "checking the read-data gates of $::env(GATES_ODB)"

# Walk from a net up through buffers and inverters to its first other driver
proc source_of {net} {
    set inverters 0
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [list [$net getName] $inverters]
        }
        set master [[$driver getMaster] getName]
        if {[string match BUF* $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match INV* $master]} {
            incr inverters
            set net [[$driver findITerm A] getNet]
        } else {
            return [list [$driver getName] $inverters]
        }
    }
    return [list NULL $inverters]
}

# The hold net must come, through buffers, from an OR of scan_mode inverted and tap_trst_n
proc hold_ok {block net} {
    lassign [source_of $net] name inverters
    set gate [$block findInst $name]
    if {$inverters % 2 || $gate eq "NULL" || ![string match OR2* [[$gate getMaster] getName]]} {
        return 0
    }
    set inputs {}
    foreach pin {A B} {
        lappend inputs [source_of [[$gate findITerm $pin] getNet]]
    }
    set inputs [lsort -index 0 $inputs]
    lassign [lindex $inputs 0] first first_inverters
    lassign [lindex $inputs 1] second second_inverters
    return [expr {$first eq "scan_mode" && $first_inverters % 2 == 1
        && $second eq "tap_trst_n" && $second_inverters % 2 == 0}]
}

# Check that every read-data pin drives one AND gate alone, next to the pin, whose other
# input is the hold net
set gates 0
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {![string match rd_out* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        set loads {}
        if {$net ne "NULL"} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    lappend loads $load
                }
            }
        }
        if {[llength $loads] != 1 || ![string match AND2* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            if {$failures < 10} {
                puts "FAIL $pin: drives [llength $loads] loads, not one AND gate"
            }
            incr failures
            continue
        }
        set gate [[lindex $loads 0] getInst]
        set other [expr {[[[lindex $loads 0] getMTerm] getName] eq "A" ? "B" : "A"}]
        set hold [[$gate findITerm $other] getNet]
        if {![hold_ok $block $hold]} {
            if {$failures < 10} {
                puts "FAIL $pin: gate [$gate getName] is not held by ~scan_mode | tap_trst_n"
            }
            incr failures
            continue
        }
        set pin_box [$iterm getBBox]
        set gate_box [$gate getBBox]
        set distance [expr {abs(([$pin_box xMin] + [$pin_box xMax]) / 2 - ([$gate_box xMin] + [$gate_box xMax]) / 2)
            + abs(([$pin_box yMin] + [$pin_box yMax]) / 2 - ([$gate_box yMin] + [$gate_box yMax]) / 2)}]
        if {$distance > $limit} {
            if {$failures < 10} {
                puts [format "FAIL %s: gate %s lies %.1f um from the pin" $pin [$gate getName] \
                    [expr {double($distance) / $dbu}]]
            }
            incr failures
            continue
        }
        incr gates
    }
}
puts "$gates read-data pins gated, $failures failures"
if {$failures || $gates != $::env(GATES_EXPECTED)} {
    puts "check_gates: FAIL ($gates of $::env(GATES_EXPECTED) pins gated)"
    exit 1
}
puts "check_gates: PASS ($gates pins, each gate within $::env(GATES_DISTANCE_UM) um of its pin)"
