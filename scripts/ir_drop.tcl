# Static IR drop and IR maps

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
        puts "ir_drop $::workload: FAIL ($::failures)"
        exit 1
    }
    if {$::workload eq "shift"} {
        puts "ir_drop $::workload: PASS"
    } else {
        puts "ir_drop $::workload: DONE (figures and maps written; the limit is judged by the sign-off ir check)"
    }
    exit 0
}

# The shift case is judged here. The functional case is judged by sign-off, so only its
# map and figures are written.
set workload $::env(IR_WORKLOAD)
set out_dir $::env(OUT_DIR)
set limit $::env(IR_LIMIT_PCT)
set supply 0.63
file mkdir $out_dir
if {![file exists $::env(IR_ODB)]} {
    result 0 ir_$workload "database $::env(IR_ODB) is missing"
    finish
}

# Load the layout and the slow corner
puts "Reading $::env(IR_ODB), workload $workload"
read_db $::env(IR_ODB)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] 0]
    }
}
foreach macro $::env(MACROS) {
    read_liberty $lib_dir/$macro.lib
}

# Give M8 and M9 the extraction rules' resistance, which the kit leaves out
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# Make the layers that IR_IDEAL_LAYERS names nearly ideal, to find where a drop arises
if {[info exists ::env(IR_IDEAL_LAYERS)]} {
    foreach layer $::env(IR_IDEAL_LAYERS) {
        set_layer_rc -layer $layer -resistance 1e-6 -capacitance 0
        puts "$layer made nearly ideal"
    }
}

# Activity: the simulation's VCD where there is one
set vcd $::env(IR_VCD)
if {[file exists $vcd]} {
    read_sdc constraints/$::env(IR_MODE).sdc
    puts "Reading activity from $vcd, scope $::env(IR_VCD_SCOPE)"
    read_vcd -scope $::env(IR_VCD_SCOPE) $vcd
    set activity "VCD $vcd"
} elseif {$workload eq "shift" && $::env(IR_STANDIN) eq "1"} {
    # Stand in for the shift simulation: every flop clocked at the shift rate (4 ns) with
    # scan_en high, and every other net toggling at 0.5 a cycle as random scan data would
    create_clock -name shift_standin -period $::env(IR_STANDIN_PERIOD_PS) [get_ports clk]
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 1 [get_ports scan_en]
    set_power_activity -global -activity 0.5 -duty 0.5
    set activity "stand-in, a $::env(IR_STANDIN_PERIOD_PS) ps shift clock on every flop, 0.5 toggles a cycle on every other net"
    puts "No VCD at $vcd: using the $activity"
} else {
    result 0 ir_$workload "no activity: $vcd is missing"
    finish
}

# Add each macro's power estimate, the specification's figure for a read every cycle
set macro_mw [dict create fakeram_256x128 2.5 fakeram7_64x28 0.4]
set macro_total 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_mw $master]} {
        set power [expr {[dict get $macro_mw $master] / 1000.0}]
        set_pdnsim_inst_power -inst [$inst getName] -power $power
        set macro_total [expr {$macro_total + $power}]
    }
}
puts [format "Macro power %.1f mW" [expr {1000 * $macro_total}]]
report_power > $out_dir/power_$workload.rpt
puts [exec grep -E "^Total|^Sequential|^Combinational|^Clock|^Macro" $out_dir/power_$workload.rpt]

# Feed each rail at its bumps: VDD at (25 + 50i, 25 + 50j) um and VSS at (50 + 50i, 50 + 50j) um
# from the die origin. Each source is a 16 um pad, so it feeds every M9 strap of its
# rail under that footprint.
set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die xMax] / 1000.0}]
set die_height [expr {[$die yMax] / 1000.0}]
foreach {net first volts} [list VDD 25.0 $supply VSS 50.0 0.0] {
    set file [open $out_dir/bumps_$net.csv w]
    set bumps 0
    for {set x $first} {$x <= $die_width} {set x [expr {$x + 50.0}]} {
        for {set y $first} {$y <= $die_height} {set y [expr {$y + 50.0}]} {
            puts $file "$x,$y,16.0,$volts"
            incr bumps
        }
    }
    close $file
    puts "$net: $bumps bumps"
}

# Solve each rail and read back every cell pin's voltage
proc region_worst {csv net supply die_width die_height} {
    set worst [dict create]
    set file [open $csv]
    gets $file
    set half_x [expr {$die_width / 2}]
    set half_y [expr {$die_height / 2}]
    while {[gets $file line] >= 0} {
        lassign [split $line ,] inst terminal layer x y volts
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        set quadrant [expr {$y < $half_y ? "S" : "N"}][expr {$x < $half_x ? "W" : "E"}]
        set regions [list all quadrant_$quadrant]
        if {($x < 50 || $x > $die_width - 50) && ($y < 50 || $y > $die_height - 50)} {
            lappend regions corner_$quadrant
        }
        foreach region $regions {
            if {![dict exists $worst $region] || $drop > [lindex [dict get $worst $region] 0]} {
                dict set worst $region [list $drop $inst $x $y]
            }
        }
    }
    close $file
    return $worst
}

foreach net {VDD VSS} {
    puts "Solving $net"
    analyze_power_grid -net $net -vsrc $out_dir/bumps_$net.csv \
        -voltage_file $out_dir/voltage_${workload}_$net.csv
    set worst [region_worst $out_dir/voltage_${workload}_$net.csv $net $supply $die_width $die_height]
    foreach region {quadrant_SW quadrant_SE quadrant_NW quadrant_NE corner_SW corner_SE corner_NW corner_NE} {
        if {![dict exists $worst $region]} continue
        lassign [dict get $worst $region] drop inst x y
        puts [format "  %s %-12s %.2f%% (%.1f mV) at %s (%.1f, %.1f)" $net $region \
            [expr {100 * $drop / $supply}] [expr {1000 * $drop}] $inst $x $y]
    }
    lassign [dict get $worst all] drop inst x y
    set percent [expr {100 * $drop / $supply}]
    set detail [format "%.2f%% (%.1f mV) at (%.1f, %.1f), at most %s%%" $percent [expr {1000 * $drop}] $x $y $limit]
    if {$workload eq "shift"} {
        result [expr {$percent <= $limit}] ir_shift_$net $detail
    } else {
        puts "FIGURE ir_${workload}_$net $detail (judged by sign-off)"
    }

    # Draw the map where a GUI is running
    set map $out_dir/ir_${workload}_$net.png
    if {[gui::enabled] && ![catch {
        gui::set_display_controls "*" visible false
        gui::set_display_controls "Heat Maps/IR Drop" visible true
        gui::set_heatmap IRDrop Net $net
        gui::set_heatmap IRDrop ShowLegend 1
        gui::set_heatmap IRDrop rebuild
        save_image -area [list 0 0 $die_width $die_height] -width 1200 $map
    } message] && [file exists $map]} {
        puts "Wrote $map"
    } else {
        result 0 map_$net "no IR map: [expr {[gui::enabled] ? $message : "no GUI in this session"}]"
    }
}
puts "Activity: $activity"
finish
