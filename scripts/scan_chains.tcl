# Scan-chain description
set database $::env(CHAINS_ODB)
set output $::env(CHAINS_OUT)
puts "Reading $database"
set db [odb::dbDatabase_create]
odb::read_db $db $database
set block [[$db getChip] getBlock]

# Name an instance as the netlist does, without the database's escapes
proc plain {name} {
    return [string map {\\ ""} $name]
}

proc inputs_of {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The nets that carry scan_mode: its port net and the outputs of the buffers behind it
proc mode_nets {block} {
    set nets {}
    set queue [list [[$block findBTerm scan_mode] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        dict set nets [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match -nocase "BUF*" [[$inst getMaster] getName]]} continue
            set output [output_of $inst]
            if {$output ne "" && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
    return $nets
}
set mode_nets [mode_nets $block]

# Follow a net forward through buffers and inverters (hold buffers included), and through
# the AND2 gates that hold scan_out low outside scan mode (their other input is scan_mode,
# high while the chains shift), to the SI pins and scan_out ports it reaches, with the
# number of inversions on the way
proc scan_loads {net} {
    global mode_nets
    set found {}
    set queue [list $net 0]
    while {[llength $queue]} {
        set queue [lassign $queue net inversions]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend found [list flop $inst $inversions]
                }
                continue
            }
            set inputs [inputs_of $inst]
            if {[llength $inputs] == 2 && [string match -nocase "AND2*" [$master getName]]} {
                set other [lindex $inputs [expr {[lsearch $inputs $iterm] == 0 ? 1 : 0}]]
                if {[$other getNet] eq "NULL" || ![dict exists $mode_nets [[$other getNet] getName]]} continue
            } elseif {[llength $inputs] != 1} continue
            set output [output_of $inst]
            if {$output eq "" || [$output getNet] eq "NULL"} continue
            set flip [string match -nocase "INV*" [$master getName]]
            lappend queue [$output getNet] [expr {$inversions + $flip}]
        }
    }
    return $found
}

# Trace a clock pin back through buffers, clock gates and the test clock muxes to the
# clock ports that can drive it
proc clock_ports {net} {
    global clock_cache
    if {[info exists clock_cache($net)]} {
        return $clock_cache($net)
    }
    set ports {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend ports [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set gate_clock [$driver findITerm CLK]
        if {$gate_clock ne "NULL"} {
            set next [list $gate_clock]
        } else {
            set next [inputs_of $driver]
        }
        foreach input $next {
            if {[$input getNet] ne "NULL"} {
                lappend ports {*}[clock_ports [$input getNet]]
            }
        }
    }
    set clock_cache($net) [lsort -unique $ports]
    return $clock_cache($net)
}

# Walk each chain from its scan_in port to its scan_out port
set chain_lines {}
set flop_lines {}
set in_chain {}
set failures 0
set chains_per_group $::env(CHAINS_PER_GROUP)
for {set c 0} {[$block findBTerm "scan_in\[$c\]"] ne "NULL"} {incr c} {
    set group [expr {$c / $chains_per_group}]
    set net [[$block findBTerm "scan_in\[$c\]"] getNet]
    set polarity 0
    set position 0
    set end ""
    while {$end eq ""} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            puts "ERROR chain $c: position $position reaches [llength $loads] scan inputs or ports"
            incr failures
            break
        }
        lassign [lindex $loads 0] kind object inversions
        set polarity [expr {($polarity + $inversions) % 2}]
        if {$kind eq "port"} {
            set end $object
            break
        }
        incr position
        set clocks [lsearch -all -inline [clock_ports [[$object findITerm CLK] getNet]] scan_clk*]
        if {$clocks ne [list "scan_clk$group"]} {
            puts "ERROR chain $c: [plain [$object getName]] is clocked by '[join $clocks ", "]', not scan_clk$group"
            incr failures
        }
        if {[dict exists $in_chain $object]} {
            puts "ERROR chain $c: [plain [$object getName]] is already in chain [dict get $in_chain $object]"
            incr failures
            break
        }
        dict set in_chain $object $c
        lappend flop_lines [format "flop %2d %4d %-8s %s" $c $position \
            [expr {$polarity ? "inverted" : "true"}] [plain [$object getName]]]

        # Step over the flop, whose QN inverts the stored value
        set net [[$object findITerm QN] getNet]
        set polarity [expr {1 - $polarity}]
    }
    if {$end ne "scan_out\[$c\]"} {
        puts "ERROR chain $c: ends at '$end', not scan_out\[$c\]"
        incr failures
    }
    lappend chain_lines [format "chain %2d  %-11s  %-12s  group %d  clock scan_clk%d  length %4d  scan_out %s" $c \
        "scan_in\[$c\]" $end $group $group $position [expr {$polarity ? "inverted" : "true"}]]
    puts [lindex $chain_lines end]
}

# Find the reset synchronizer stages: the flops fed from rst_n and the two behind them
proc flops_fed_by {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                if {[[$iterm getMTerm] getName] eq "D"} {
                    lappend found $inst
                }
            } elseif {[llength [inputs_of $inst]] == 1 && [output_of $inst] ne ""} {
                lappend queue [[output_of $inst] getNet]
            }
        }
    }
    return $found
}
set reset_stages {}
set front [flops_fed_by [[$block findBTerm rst_n] getNet]]
for {set stage 0} {$stage < 3 && [llength $front]} {incr stage} {
    lappend reset_stages {*}$front
    set next {}
    foreach inst $front {
        lappend next {*}[flops_fed_by [[$inst findITerm QN] getNet]]
    }
    set front $next
}

# List every other register with its reason
set excluded_lines {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$master findMTerm GCLK] ne "NULL"} continue
    if {[dict exists $in_chain $inst]} continue
    set clocks [clock_ports [[$inst findITerm CLK] getNet]]
    if {"tap_tck" in $clocks} {
        set reason "TAP domain on tap_tck"
        if {[$master findMTerm RESETN] ne "NULL"} {
            append reason ", reset asynchronously by tap_trst_n"
        }
    } elseif {$inst in $reset_stages} {
        set reason "reset synchronizer stage, bypassed in scan_mode"
    } elseif {[string match spare_* [$inst getName]] && $clocks eq ""} {
        set reason "spare cell, D and CLK tied low"
    } elseif {[$master findMTerm SI] ne "NULL"} {
        set reason "scan flop outside every chain"
        puts "ERROR [plain [$inst getName]] is a scan flop outside every chain"
        incr failures
    } else {
        set reason "core register without a reason to stay out"
        puts "ERROR [plain [$inst getName]] on [join $clocks ", "] is not a scan flop"
        incr failures
    }
    lappend excluded_lines [format "excluded %-24s %-42s %s" [$master getName] [plain [$inst getName]] $reason]
}

# Find the registers that load a macro's read data at a capture, through any
# combinational logic. The arrays are never initialized for test and the macros are
# disabled in shift, so that data is unknown to pattern generation.
proc data_loads {net} {
    set found {}
    set seen [dict create]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                if {[[$iterm getMTerm] getName] eq "D"} {
                    lappend found $inst
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return [lsort -unique $found]
}

# List them by macro and register, the register named without its bit index
set unknown_lines {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set registers [dict create]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [data_loads [$iterm getNet]] {
            regsub {(\[[0-9]+\])?_reg.*$} [plain [$load getName]] "" register
            dict set registers $register $load 1
        }
    }
    set entries {}
    dict for {register loads} $registers {
        lappend entries "$register ([dict size $loads])"
    }
    lappend unknown_lines [format "#   %-9s %s" [plain [$inst getName]] [join [lsort $entries] ", "]]
}

# Write the description
set file [open $output w]
puts $file "# Generated by scripts/scan_chains.tcl from $database (make scan-chains); do not edit"
puts $file "#"
puts $file "# Shift with scan_mode and scan_en high. Every scan flop is an SDFH, whose only"
puts $file "# output is QN, so a bit entering at scan_in is stored true or inverted as the"
puts $file "# polarity column says, and leaves at scan_out true or inverted as the chain"
puts $file "# line says. Positions count from scan_in."
puts $file "#"
# The wrappers hold the read data at zero in scan test
puts $file "# The SRAM wrappers hold every read-data bit at zero while scan_mode is high and"
puts $file "# tap_trst_n is low, so the registers that sample a macro's read data, listed"
puts $file "# below by macro with their flop counts, load zeros at a capture when their clock"
puts $file "# gate, if they have one, is enabled by the loaded pattern. No flop captures an"
puts $file "# unknown value while the tester drives every input, rst_n included, holds"
puts $file "# scan_mode high, which bypasses the reset synchronizer, and holds tap_trst_n low,"
puts $file "# which holds the read data and keeps tap.start_level at 0 for"
puts $file "# mbist.start_sync.stage1."
puts $file "#"
puts $file "# macro, registers that load its gated read data (flops)"
puts $file [join [lsort $unknown_lines] \n]
puts $file "#"
puts $file "# chain index, ports, group, clock, length and polarity at scan_out"
puts $file [join $chain_lines \n]
puts $file "#"
puts $file "# registers outside the chains: cell, instance, reason"
puts $file [join [lsort -index 2 $excluded_lines] \n]
puts $file "#"
puts $file "# flop chain, position, polarity, instance"
puts $file [join $flop_lines \n]
close $file
puts "Wrote $output: [llength $chain_lines] chains, [dict size $in_chain] scan flops, [llength $excluded_lines] registers outside the chains"
if {$failures} {
    puts "scan_chains: FAIL ($failures)"
    exit 1
}
