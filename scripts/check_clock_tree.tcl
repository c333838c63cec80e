# Clock insertion delay and skew

set failures 0
proc result {ok name detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}
proc finish {} {
    if {$::failures} {
        puts "check_clock_tree $::mode $::corner: FAIL ($::failures)"
        exit 1
    }
    puts "check_clock_tree $::mode $::corner: PASS"
    exit 0
}

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set insertion_max $::env(INSERTION_MAX_PS)
set skew_max $::env(SKEW_MAX_PS)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
switch $mode {
    func { set clocks {clk} }
    shift { set clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3} }
    default {
        result 0 setup "unknown mode $mode"
        finish
    }
}
if {$corner ni {SS FF}} {
    result 0 setup "unknown corner $corner"
    finish
}
if {![file exists $::env(CLOCK_ODB)]} {
    result 0 setup "database $::env(CLOCK_ODB) is missing"
    finish
}

# Load the layout and the views of one corner only, since a second corner in the same
# session mixes their clock latencies
puts "Reading $::env(CLOCK_ODB), mode $mode, corner $corner"
read_db $::env(CLOCK_ODB)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {L R SL} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
foreach macro $::env(MACROS) {
    read_liberty $lib_dir/$macro.lib
}
read_sdc constraints/$mode.sdc

# With scan_en held at 1 by case analysis, OpenSTA disables the clock gates' CLK to GCLK
# rise arc, so the rising edge stops at every ICG and the gated registers see only the
# falling one. Release scan_en in shift: on the clock path it reaches only the gates' SE
# pins. The session's slacks then time the functional paths too, and none is judged here.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# Propagate the clocks first, so that the wire estimate covers the clock nets too
set_propagated_clock [all_clocks]

# Parasitics: extracted from the routed layout, read from a SPEF, or estimated from the
# global routes or from placement
set parasitics $::env(PARASITICS)
if {$parasitics eq "extract"} {
    puts "Extracting parasitics from the routed layout"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    # Timed straight from the extraction, the latest clk sink of route-5a read 372.6 ps; from
    # the same extraction written out and read back, as the flow and sign-off read theirs,
    # 447.1 ps. The clocks are timed from the file.
    write_spef $out_dir/extracted_$corner.spef
    read_spef $out_dir/extracted_$corner.spef
} elseif {$parasitics eq "global"} {
    # Refuse a database without routing guides, where the estimate would have no wires to
    # work from. Nets with a single pin have no guides and are left out.
    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[llength [$net getGuides]] == 0} {
            if {$unrouted == 0} {
                set first_unrouted [$net getName]
            }
            incr unrouted
        }
    }
    if {$unrouted} {
        result 0 parasitics "$unrouted nets have no global route in $::env(CLOCK_ODB) (first: $first_unrouted)"
        finish
    }
    puts "Estimating parasitics from the global routes kept in the database"
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {[catch {estimate_parasitics -global_routing} message]} {
        result 0 parasitics "no estimate from the global routes: $message"
        finish
    }
} elseif {$parasitics eq "estimate"} {
    puts "Estimating wires from placement with the flow's clock wire model: no routed layout yet"
    source $::env(PLATFORM_DIR)/setRC.tcl
    source flow/clock_rc.tcl
    estimate_parasitics -placement
} elseif {[file exists $parasitics]} {
    puts "Reading parasitics from $parasitics"
    read_spef $parasitics
} else {
    result 0 parasitics "no parasitics: $parasitics is neither extract, global, estimate nor a SPEF file"
    finish
}

# Name every register and macro clock pin, and every register
set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set register_pins [get_full_name $pin] 1
}
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}

# Collect the register clock pins below one test clock mux, through every cell that is not
# a register (buffers, inverters, clock gates). Any other pin of a register or macro ends the path.
proc trace_group {mux} {
    set sinks {}
    set followed {}
    set nets [list [get_nets -of_objects [get_pins $mux/Y]]]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set name [get_full_name $pin]
            if {[dict exists $::register_pins $name]} {
                lappend sinks $name
                continue
            }
            set cell [get_cells -of_objects $pin]
            if {[dict exists $::registers [get_full_name $cell]]} continue
            dict incr followed [get_property $cell ref_name]
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                set next [get_nets -quiet -of_objects $output]
                if {[llength $next] && $next ne "NULL"} {
                    lappend nets $next
                }
            }
        }
    }
    return [list $sinks $followed]
}

# Assign each sink to the scan group of the test clock mux above it
puts "Tracing the clock network below the test clock muxes"
set group_of [dict create]
set group_size [dict create]
set traced_groups 0
set absent {}
set shared {}
for {set group 0} {$group < 4} {incr group} {
    if {[llength [get_cells -quiet test_clock_mux$group]] == 0} {
        lappend absent test_clock_mux$group
        continue
    }
    lassign [trace_group test_clock_mux$group] sinks followed
    set cells [lsort -stride 2 -index 1 -integer -decreasing $followed]
    puts "  group $group: [llength $sinks] sinks below test_clock_mux$group, through\
        [tcl::mathop::+ 0 {*}[dict values $followed]] cells ([join [lrange $cells 0 7] { }])"
    foreach name $sinks {
        if {[dict exists $group_of $name]} {
            lappend shared $name
        }
        dict set group_of $name $group
    }
    dict set group_size $group [llength $sinks]
    incr traced_groups
}
if {[llength $absent]} {
    result 0 groups "[join $absent {, }] not in the database"
}
if {[llength $shared]} {
    result 0 groups "[llength $shared] sinks are below two test clock muxes (first: [lindex $shared 0])"
}

# Read the late arrival of every sink's rising edge, from the arrival at the input of the
# clock port's buffer. The driving cell that the constraints put on the port stands for
# the SoC's clock driver, so its delay is not counted as insertion delay.
proc latencies {clock sinks} {
    set loads {}
    set bterm [[ord::get_db_block] findBTerm $clock]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    set edge ""
    if {[llength $loads] == 1} {
        set edge [get_property [get_pins [lindex $loads 0]] arrival_max_rise]
    }
    if {$edge eq "" || abs($edge) > 1e20} {
        result 0 ${clock}_port "no port $clock with one timed load"
        return [list [dict create] [lmap pin $sinks {get_full_name $pin}]]
    }
    set found [dict create]
    set missing {}
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e20} {
            lappend missing [get_full_name $pin]
            continue
        }
        dict set found [get_full_name $pin] [expr {$arrival - $edge}]
    }
    return [list $found $missing]
}

# Find the earliest and latest sink of a set
proc extremes {latencies} {
    set earliest 1e30
    set latest -1e30
    dict for {name latency} $latencies {
        if {$latency < $earliest} {
            set earliest $latency
            set earliest_pin $name
        }
        if {$latency > $latest} {
            set latest $latency
            set latest_pin $name
        }
    }
    return [list $earliest $earliest_pin $latest $latest_pin]
}

# Find each clock's sinks
set sinks_of [dict create]
foreach clock $clocks {
    if {[sta::find_clock $clock] eq "NULL"} {
        result 0 ${clock}_sinks "clock $clock is not defined in constraints/$mode.sdc"
        continue
    }
    set sinks [all_registers -clock_pins -clock $clock]
    if {[llength $sinks] == 0} {
        result 0 ${clock}_sinks "$clock reaches no register or macro clock pin"
        continue
    }
    dict set sinks_of $clock $sinks
    set macros {}
    foreach pin $sinks {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $::env(MACROS)} {
            lappend macros [get_full_name $pin]
        }
    }
    dict set macros_of $clock $macros
}

# Time the sinks with the constraints' derates, then without them. The timing graph is
# built by a timing report first, since get_property on an untimed pin crashes.
puts "Timing the clocks with the constraints' derates"
report_tns
dict for {clock sinks} $sinks_of {
    dict set derated $clock [latencies $clock $sinks]
}
puts "Timing the clocks without derates, for information"
unset_timing_derate
report_tns
dict for {clock sinks} $sinks_of {
    dict set nominal $clock [latencies $clock $sinks]
}

# Report and judge each clock on its derated latencies
set table [open $out_dir/sinks_${mode}_$corner.tsv w]
puts $table "clock\tgroup\tpin\tderated_ps\tnominal_ps"
dict for {clock sinks} $sinks_of {
    lassign [dict get $derated $clock] late missing
    lassign [dict get $nominal $clock] plain plain_missing
    if {[llength $missing] || [llength $plain_missing]} {
        result 0 ${clock}_arrivals "[llength $missing] of [llength $sinks] sinks have no rising\
            clock arrival with derates, [llength $plain_missing] without\
            (first: [lindex [concat $missing $plain_missing] 0])"
        set late [dict remove $late {*}$plain_missing]
    }
    if {[dict size $late] == 0} continue

    # sinks by group
    set macros [dict get $macros_of $clock]
    set group_late [dict create]
    set group_plain [dict create]
    set ungrouped {}
    dict for {name latency} $late {
        set group [expr {[dict exists $group_of $name] ? [dict get $group_of $name] : "none"}]
        if {$group eq "none"} {
            lappend ungrouped $name
        }
        dict lappend group_late $group $latency
        dict lappend group_plain $group [dict get $plain $name]
        puts $table [format "%s\t%s\t%s\t%.1f\t%.1f" $clock $group $name $latency [dict get $plain $name]]
    }

    lassign [extremes $late] earliest earliest_pin latest latest_pin
    lassign [extremes $plain] plain_earliest plain_earliest_pin plain_latest plain_latest_pin
    puts [format "  %s: %d sinks (%d macro clock pins)" $clock [llength $sinks] [llength $macros]]
    puts [format "    derated: latest %.1f ps at %s, earliest %.1f ps at %s" \
        $latest $latest_pin $earliest $earliest_pin]
    puts [format "    nominal: latest %.1f ps at %s, earliest %.1f ps at %s" \
        $plain_latest $plain_latest_pin $plain_earliest $plain_earliest_pin]
    if {[llength $macros]} {
        set macro_late [dict filter $late script {name latency} {expr {$name in $macros}}]
        lassign [extremes $macro_late] - - macro_latest macro_pin
        puts [format "    latest macro clock pin %s: %.1f ps derated, %.1f ps nominal" \
            $macro_pin $macro_latest [dict get $plain $macro_pin]]
    }

    # A clock that covers several groups gets the mean of each
    if {[dict size $group_late] > 1 || [llength $ungrouped]} {
        foreach group [lsort [dict keys $group_late]] {
            set values [dict get $group_late $group]
            set plain_values [dict get $group_plain $group]
            puts [format "    group %s: %d sinks, mean %.1f ps derated, %.1f ps nominal" $group \
                [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
                [expr {[tcl::mathop::+ {*}$plain_values] / [llength $plain_values]}]]
        }
    }
    if {$traced_groups == 4} {
        if {$mode eq "func" && [llength $ungrouped]} {
            result 0 ${clock}_groups "[llength $ungrouped] sinks are below no test clock mux\
                (first: [lindex $ungrouped 0])"
        }

        # In shift each clock must reach exactly the sinks traced below its own mux
        if {$mode eq "shift"} {
            set own [string index $clock end]
            set count [expr {[dict exists $group_late $own] ? [llength [dict get $group_late $own]] : 0}]
            if {$count != [dict size $late] || $count != [dict get $group_size $own]} {
                result 0 ${clock}_groups "$count of its [dict size $late] sinks are below\
                    test_clock_mux$own, which has [dict get $group_size $own]"
            }
        }
    }

    # Derates in force: the latest sink must arrive later than without them
    set ratio [expr {$latest / max(1e-3, [dict get $plain $latest_pin])}]
    puts [format "    derated over nominal at the latest sink: %.3f" $ratio]
    if {$ratio < 1.001} {
        result 0 ${clock}_derate "the constraints apply no late derate on the clock path"
    }

    result [expr {$latest <= $insertion_max}] ${clock}_insertion \
        [format "%.1f ps derated at %s, at most %s ps (nominal %.1f ps)" \
            $latest $latest_pin $insertion_max $plain_latest]
    result [expr {$latest - $earliest <= $skew_max}] ${clock}_skew \
        [format "%.1f ps derated, at most %s ps (nominal %.1f ps)" \
            [expr {$latest - $earliest}] $skew_max [expr {$plain_latest - $plain_earliest}]]
}
close $table
finish
