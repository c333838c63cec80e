# Port registers of clk whose clock arrives far from the mean of all port registers move to a
# nearby leaf of the same clock branch whose sinks are clocked nearer the mean. Sign-off holds
# every port register within 5% of the period (58.8 ps) of that mean; on route-3 the tail of
# scan chain 7, which drives scan_out[7], sat 65.9 ps late on its leaf.

# Registers that the ports reach through logic, forward from the inputs and back from the
# outputs, clocked from the core clock's tree. Ports that mission mode holds by case analysis
# (scan_en, scan_mode), the reset and the clocks are left out. (get_fanin crashes on this
# design, signal 11 in findFaninPins, and find_timing_paths over all ports took over 40
# minutes.)
proc port_registers {} {
    set block [ord::get_db_block]
    set found {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name in {clk rst_n scan_en scan_mode} || [string match tap_* $name]
            || [string match scan_clk* $name]} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set nets [list $net]
        set seen [dict create [$net getName] 1]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                if {[$master isSequential]} {
                    if {[$master findMTerm GCLK] eq "NULL"} {
                        dict set found [$inst getName] 1
                    }
                    continue
                }
                foreach other [$inst getITerms] {
                    if {$forward ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
                    set next [$other getNet]
                    if {$next eq "NULL" || [$next getSigType] in {POWER GROUND CLOCK}} continue
                    if {![dict exists $seen [$next getName]]} {
                        dict set seen [$next getName] 1
                        lappend nets $next
                    }
                }
            }
        }
    }
    set registers {}
    foreach name [dict keys $found] {
        set inst [$block findInst $name]
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        if {[string match *tap* [[$clock getNet] getName]]} continue
        lappend registers $inst
    }
    return $registers
}

proc clock_arrival {inst} {
    return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# The leaf nets below a net, through buffers and inverter pairs alone
proc leaf_nets {net depth} {
    set leaves {}
    set buffered 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL" && $depth > 0} {
                lappend leaves {*}[leaf_nets $out [expr {$depth - 1}]]
            }
            set buffered 1
        }
    }
    if {!$buffered} {
        lappend leaves $net
    }
    return $leaves
}

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Move each far port register; returns the names of the nets that changed
proc balance_port_registers {limit_ps reach_um summary apply} {
    set block [ord::get_db_block]
    set registers [port_registers]
    set sum 0.0
    foreach inst $registers {
        set arrival($inst) [clock_arrival $inst]
        set sum [expr {$sum + $arrival($inst)}]
    }
    set mean [expr {$sum / [llength $registers]}]
    puts $summary [format "port registers of clk: %d, mean clock arrival %.1f ps" [llength $registers] $mean]
    set changed {}
    foreach inst $registers {
        set offset [expr {$arrival($inst) - $mean}]
        if {abs($offset) <= $limit_ps} continue
        set clock [$inst findITerm CLK]
        set leaf [$clock getNet]
        # climb two buffer levels, never past a clock gate or mux
        set top $leaf
        for {set level 0} {$level < 2} {incr level} {
            set driver [driver_of $top]
            if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
            set top [[$driver findITerm A] getNet]
        }
        lassign [center_of $inst] x y
        set best ""
        set best_offset $offset
        foreach net [leaf_nets $top 4] {
            if {$net eq $leaf} continue
            set sinks 0
            set total 0.0
            set near 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set sink [$iterm getInst]
                if {![[$sink getMaster] isSequential] || [[$sink getMaster] isBlock]} continue
                incr sinks
                set total [expr {$total + [clock_arrival $sink]}]
                lassign [center_of $sink] sx sy
                if {abs($sx - $x) + abs($sy - $y) <= $reach_um * 1000} {
                    set near 1
                }
            }
            if {!$sinks || !$near} continue
            set candidate [expr {$total / $sinks - $mean}]
            if {abs($candidate) < abs($best_offset)} {
                set best $net
                set best_offset $candidate
            }
        }
        if {$best eq ""} {
            puts $summary [format "  %s: %+.1f ps from the mean, no leaf within %d um is nearer" \
                [$inst getName] $offset $reach_um]
            continue
        }
        puts $summary [format "  %s: %+.1f ps from the mean on %s, moved to %s (sinks at %+.1f ps)" \
            [$inst getName] $offset [$leaf getName] [$best getName] $best_offset]
        if {$apply} {
            $clock disconnect
            $clock connect $best
            lappend changed [$leaf getName] [$best getName]
        }
    }
    return $changed
}
