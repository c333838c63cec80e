# Scan chain check

set failures 0
proc result {ok name detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

# Name an instance without the database's escapes
proc plain {name} {
    return [string map {\\ ""} $name]
}

# Load the database, or fail
if {![info exists ::env(CHAINS_ODB)] || ![file exists $::env(CHAINS_ODB)]} {
    result 0 load "CHAINS_ODB is not set or its database is missing"
    puts "check_chains: FAIL ($failures)"
    exit 1
}
puts "Reading $::env(CHAINS_ODB)"
set db [odb::dbDatabase_create]
odb::read_db $db $::env(CHAINS_ODB)
set block [[$db getChip] getBlock]
set groups $::env(SCAN_GROUPS)
set chains_per_group $::env(CHAINS_PER_GROUP)

# Collect the nets that carry scan_mode: its port net and the buffers behind it
set mode_nets {}
set queue [list [[$block findBTerm scan_mode] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    dict set mode_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match -nocase BUF* [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}

# Follow a scan net back through buffers, inverters and the scan_mode gates at scan_out to
# the flop or input port that drives it
proc scan_source {net} {
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set master [$driver getMaster]
        if {[$master isSequential]} {
            return [list flop $driver]
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] == 2 && [string match -nocase AND2* [$master getName]]} {
            set inputs [lmap iterm $inputs {
                expr {[$iterm getNet] ne "NULL" && [dict exists $::mode_nets [[$iterm getNet] getName]] ? [continue] : $iterm}
            }]
        }
        if {[llength $inputs] != 1} {
            return {}
        }
        set net [[lindex $inputs 0] getNet]
    }
    return {}
}

# Trace a clock net back through buffers, clock gates and the test clock muxes to the
# scan clock ports that reach it
proc scan_clocks {net} {
    global clock_cache
    if {[info exists clock_cache($net)]} {
        return $clock_cache($net)
    }
    set ports {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [string match scan_clk* [$bterm getName]]} {
            lappend ports [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set gate_clock [$driver findITerm CLK]
        if {$gate_clock ne "NULL"} {
            set inputs [list $gate_clock]
        } else {
            set inputs {}
            foreach input [$driver getITerms] {
                if {[$input isInputSignal]} {
                    lappend inputs $input
                }
            }
        }
        foreach input $inputs {
            if {[$input getNet] ne "NULL"} {
                lappend ports {*}[scan_clocks [$input getNet]]
            }
        }
    }
    set clock_cache($net) [lsort -unique $ports]
    return $clock_cache($net)
}

# Find the scan flops and the chain ports
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && [$master findMTerm SI] ne "NULL"} {
        incr scan_flops
    }
}
set outputs {}
set inputs 0
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
        lappend outputs $index
    } elseif {[regexp {^scan_in\[[0-9]+\]$} [$bterm getName]]} {
        incr inputs
    }
}
set outputs [lsort -integer $outputs]
puts "Tracing [llength $outputs] chains over $scan_flops scan flops"

# Walk each chain back from its scan_out port to a scan_in port
set chains {}
set broken {}
set in_chain {}
set repeated 0
foreach c $outputs {
    set flops {}
    set seen {}
    set source [scan_source [[$block findBTerm "scan_out\[$c\]"] getNet]]
    while {[lindex $source 0] eq "flop"} {
        set inst [lindex $source 1]
        if {[dict exists $seen $inst]} {
            set source [list loop [plain [$inst getName]]]
            break
        }
        dict set seen $inst 1
        if {[dict exists $in_chain $inst]} {
            incr repeated
        }
        dict set in_chain $inst $c
        lappend flops $inst
        set source [scan_source [[$inst findITerm SI] getNet]]
    }
    if {[lindex $source 0] eq "loop"} {
        lappend broken "chain $c loops back to [lindex $source 1]"
    } elseif {$source ne [list port "scan_in\[$c\]"]} {
        set start [expr {[llength $source] ? [lindex $source 1] : "an open pin or a driver that is no flop, buffer or port"}]
        lappend broken "chain $c starts at $start"
    }
    dict set chains $c [lreverse $flops]
}

# Judge each flop's group by the scan clock at its CLK pin, and each chain's group by
# the clock of most of its flops
set misplaced 0
set examples {}
set chain_group {}
dict for {c flops} $chains {
    set group [expr {$c / $chains_per_group}]
    set counts {}
    foreach inst $flops {
        set clocks [scan_clocks [[$inst findITerm CLK] getNet]]
        dict incr counts $clocks
        if {$clocks ne [list scan_clk$group]} {
            incr misplaced
            if {[llength $examples] < 3} {
                lappend examples "[plain [$inst getName]] in chain $c on '[join $clocks ", "]'"
            }
        }
    }
    set clock [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
    dict set chain_group $c [expr {[regexp {^scan_clk([0-9]+)$} $clock -> index] ? $index : "none"}]
    puts [format "  chain %2d: %4d flops, ports of group %d, clocked by %s" $c [llength $flops] $group \
        [join [lmap {clocks count} $counts {expr {"[join $clocks +] ($count)"}}] ", "]]
}

# Chain count
set expected [expr {$groups * $chains_per_group}]
result [expr {[llength $outputs] == $expected && $inputs == $expected && [llength $broken] == 0}] chain_count \
    [string trim "[llength $outputs] scan_out and $inputs scan_in ports, want $expected,\
    [llength $broken] chains not from scan_in to the scan_out of the same index [join [lrange $broken 0 2] "; "]"]

# Chains per group
set per_group {}
set foreign {}
for {set group 0} {$group < $groups} {incr group} {
    dict set per_group $group 0
}
dict for {c group} $chain_group {
    if {[dict exists $per_group $group]} {
        dict incr per_group $group
    }
    if {$group ne $c / $chains_per_group} {
        lappend foreign "chain $c on [expr {$group eq "none" ? "no single scan clock" : "scan_clk$group"}]"
    }
}
set ok [expr {[llength $foreign] == 0}]
dict for {group count} $per_group {
    if {$count != $chains_per_group} {
        set ok 0
    }
}
result $ok chain_groups [string trim "chains by scan clock [join [dict values $per_group] " "] in groups 0 to\
    [expr {$groups - 1}], want $chains_per_group each, [llength $foreign] chains on the ports of another group\
    [join [lrange $foreign 0 3] "; "]"]

# Flop groups
result [expr {$misplaced == 0}] flop_groups [string trim "$misplaced chain flops not clocked by their chain's\
    scan clock alone [join $examples "; "]"]

# Scan flops outside the chains or in several
set chained [dict size $in_chain]
result [expr {$chained == $scan_flops && $repeated == 0}] chain_flops \
    "$chained of $scan_flops scan flops in a chain, $repeated shared between chains"

# Balance
set lengths [lmap flops [dict values $chains] {llength $flops}]
if {[llength $lengths]} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    result [expr {$longest - $shortest <= 1 && $shortest > 0}] chain_balance \
        "lengths $shortest to $longest flops, at most one apart"
} else {
    result 0 chain_balance "no chain found"
}

if {$failures} {
    puts "check_chains: FAIL ($failures)"
    exit 1
}
puts "check_chains: PASS"
