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
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*] 0]
    }
}
foreach macro $::env(MACROS) {
    read_liberty $lib_dir/$macro.lib
}
read_sdc constraints/$mode.sdc

# Report nominal latency, without the constraints' on-chip variation derates
unset_timing_derate

# Propagate the clocks first, so that the wire estimate covers the clock nets too
set_propagated_clock [all_clocks]

# Parasitics: extracted from the routed layout, read from a SPEF, or estimated from placement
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
} elseif {$parasitics eq "estimate"} {
    puts "Estimating wires from placement (clock nets on M5): no routed layout yet"
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} elseif {[file exists $parasitics]} {
    puts "Reading parasitics from $parasitics"
    read_spef $parasitics
} else {
    result 0 parasitics "no parasitics: $parasitics is neither extract, estimate nor a SPEF file"
    finish
}

# Latency of every sink: register and macro clock pins that the clock reaches, from the
# arrival of its rising edge
set table [open $out_dir/sinks_${mode}_$corner.tsv w]
puts $table "clock\tpin\tlatency_ps"
foreach clock $clocks {
    set clock_object [sta::find_clock $clock]
    if {$clock_object eq "NULL"} {
        result 0 ${clock}_sinks "clock $clock is not defined in constraints/$mode.sdc"
        continue
    }
    # the waveform is held in seconds, the arrivals in the SDC's picoseconds
    set edge [expr {[lindex [$clock_object waveform] 0] * 1e12}]
    set sinks [all_registers -clock_pins -clock $clock]
    if {[llength $sinks] == 0} {
        result 0 ${clock}_sinks "$clock reaches no register or macro clock pin"
        continue
    }
    set latest -1e30
    set earliest 1e30
    set macros 0
    set macro_latest -1e30
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e20} continue
        set latency [expr {$arrival - $edge}]
        set name [get_full_name $pin]
        puts $table [format "%s\t%s\t%.1f" $clock $name $latency]
        if {$latency > $latest} {
            set latest $latency
            set latest_pin $name
        }
        if {$latency < $earliest} {
            set earliest $latency
            set earliest_pin $name
        }
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            incr macros
            if {$latency > $macro_latest} {
                set macro_latest $latency
                set macro_pin $name
            }
        }
    }
    puts [format "  %s: %d sinks (%d macro clock pins), latency %.1f to %.1f ps" \
        $clock [llength $sinks] $macros $earliest $latest]
    puts "    latest $latest_pin, earliest $earliest_pin"
    if {$macros} {
        puts [format "    latest macro %s at %.1f ps" $macro_pin $macro_latest]
    }
    result [expr {$latest <= $insertion_max}] ${clock}_insertion \
        [format "%.1f ps at %s, at most %s ps" $latest $latest_pin $insertion_max]
    result [expr {$latest - $earliest <= $skew_max}] ${clock}_skew \
        [format "%.1f ps, at most %s ps" [expr {$latest - $earliest}] $skew_max]
}
close $table
finish
