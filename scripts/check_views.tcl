# Hand-off view check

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
        puts "check_views $::side $::corner: FAIL ($::failures)"
        exit 1
    }
    puts "check_views $::side $::corner: PASS"
    exit 0
}
proc need {name path} {
    if {![file exists $path]} {
        result 0 $name "$path is missing"
        finish
    }
}

set side $::env(CHECK_SIDE)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
if {$side ni {block view} || $corner ni {slow fast}} {
    result 0 setup "CHECK_SIDE must be block or view, VIEW_CORNER slow or fast"
    finish
}
set tag [dict get {slow SS fast FF} $corner]
set figures $out_dir/block_$tag.txt
set wrapper $out_dir/nlm_views.v
if {$side eq "block"} {
    file delete -force $figures $wrapper
}

# Compare one input and one output of each stream and both handshakes
set period $::env(CLOCK_PERIOD)
set inputs {s_axis_tvalid s_axis_tdata[0] m_axis_tready}
set outputs {s_axis_tready m_axis_tvalid m_axis_tdata[0]}
set load 4
set tolerance $::env(TOLERANCE_PS)

# Time the compared ports from an ideal clk edge at the clock pin, with ideal input drivers,
# no derate and no uncertainty, the conditions in which the model's arcs are written
proc constrain {} {
    create_clock -name clk -period $::period [get_ports clk]
    set_propagated_clock [all_clocks]
    set_input_delay 0 -clock clk [get_ports $::inputs]
    set_output_delay 0 -clock clk [get_ports $::outputs]
    set_load $::load [get_ports $::outputs]
}

# Measure setup and hold at each input and the clock-to-output delay at each output, in ps
proc measure {} {
    set found {}
    foreach port $::inputs {
        foreach edge {rise fall} {
            foreach {check delay} {setup max hold min} {
                set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay -group_path_count 1]
                if {[llength $ends] == 0} {
                    result 0 path_$port "no $delay path from the $edge of $port"
                    continue
                }
                set slack [expr {[[lindex $ends 0] slack] * 1e12}]
                set value [expr {$check eq "setup" ? $::period - $slack : -$slack}]
                dict set found [list $check $port $edge] $value
            }
        }
    }
    foreach port $::outputs {
        foreach edge {rise fall} {
            set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay max -group_path_count 1]
            if {[llength $ends] == 0} {
                result 0 path_$port "no path to the $edge of $port"
                continue
            }
            dict set found [list clock_to_output $port $edge] [expr {[[lindex $ends 0] data_arrival_time] * 1e12}]
        }
    }
    return $found
}

proc um {value} { return [format %.3f [expr {$value / 1000.0}]] }

# Read the abstract's size and the layer and shapes of each pin
proc read_abstract {path} {
    set size {}
    set shapes {}
    set uses {}
    set pin ""
    set layer ""
    set file [open $path]
    while {[gets $file line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            SIZE { set size [list [lindex $words 1] [lindex $words 3]] }
            PIN { set pin [lindex $words 1] }
            USE { if {$pin ne ""} { dict set uses $pin [lindex $words 1] } }
            LAYER { set layer [lindex $words 1] }
            RECT {
                if {$pin ne ""} {
                    lassign [lrange $words 1 4] x1 y1 x2 y2
                    dict lappend shapes $pin [list $layer [format %.3f $x1] [format %.3f $y1] \
                        [format %.3f $x2] [format %.3f $y2]]
                }
            }
            END { if {[lindex $words 1] eq $pin} { set pin "" } }
            OBS { break }
        }
    }
    close $file
    return [list $size $shapes $uses]
}

# Edge and layer that the floorplan gives a pin: the input stream west and the output stream
# east below the bank row on M4, test and TAP pins south on M5 with the chain ports under
# their group's stripe, clocks and rst_n at the southwest corner
proc expected_place {name} {
    if {[string match s_axis_* $name]} { return {west M4} }
    if {[string match m_axis_* $name]} { return {east M4} }
    if {$name in {clk rst_n scan_clk0 scan_clk1 scan_clk2 scan_clk3 tap_tck}} { return {corner M5} }
    if {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> kind index]} {
        return [list stripe[expr {$index / $::env(CHAINS_PER_GROUP)}] M5]
    }
    if {[string match scan_* $name] || [string match tap_* $name]} { return {south M5} }
    return {unknown none}
}

if {$side eq "block"} {
    set odb $::env(VIEWS_ODB)
    set spef [file rootname $odb]_$corner.spef
    need database $odb
    need parasitics $spef

    # Load the final layout with this corner's Liberty alone, as the views were written
    set lib_dir $::env(LIB_DIR)
    puts "Reading $odb and $spef"
    foreach vt [concat $::env(VT_LIST) $::env(CLOCK_VT)] {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            foreach file [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib*] {
                read_liberty $file
            }
        }
    }
    foreach macro $::env(MACROS) {
        read_liberty $lib_dir/$macro.lib
    }
    read_db $odb
    read_spef $spef
    set block [ord::get_db_block]
    set die [$block getDieArea]

    # Compare the abstract with the block's own pins, once
    if {$corner eq "slow"} {
        need abstract $views/nlm.lef
        puts "Comparing $views/nlm.lef with the block's pins"
        lassign [read_abstract $views/nlm.lef] size shapes uses

        # Outline
        set die_width [um [$die dx]]
        set die_height [um [$die dy]]
        result [expr {[llength $size] == 2 && abs([lindex $size 0] - $die_width) < 0.001 &&
            abs([lindex $size 1] - $die_height) < 0.001}] lef_size "abstract $size um, die $die_width by $die_height um"

        # Bank row and stripes, from the block
        set bank_bottom 1e9
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
                set bank_bottom [expr {min($bank_bottom, ([[$inst getBBox] yMin] - [$die yMin]) / 1000.0)}]
            }
        }
        set core [$block getCoreArea]
        set core_left [expr {([$core xMin] - [$die xMin]) / 1000.0}]
        set stripe [expr {[$core dx] / 1000.0 / $::env(SCAN_GROUPS)}]

        # Each signal pin: the same shapes and layer as the block's pin, on its edge
        set signal_pins 0
        set moved {}
        set misplaced {}
        set sides {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            set view [expr {[dict exists $shapes $name] ? [dict get $shapes $name] : {}}]
            dict unset shapes $name
            if {[$bterm getSigType] in {POWER GROUND}} {
                set layers [lsort -unique [lmap shape $view {lindex $shape 0}]]
                set use [expr {[dict exists $uses $name] ? [dict get $uses $name] : "none"}]
                result [expr {$use eq [$bterm getSigType] && [llength $layers] > 0 &&
                    [llength [lsearch -all -not -regexp $layers {^M[89]$}]] == 0}] \
                    lef_supply_$name "USE $use, [llength $view] shapes on $layers"
                continue
            }
            incr signal_pins
            set own {}
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend own [list [[$box getTechLayer] getName] [um [expr {[$box xMin] - [$die xMin]}]] \
                        [um [expr {[$box yMin] - [$die yMin]}]] [um [expr {[$box xMax] - [$die xMin]}]] \
                        [um [expr {[$box yMax] - [$die yMin]}]]]
                }
            }
            if {[llength $view] == 0 || [lsort $own] ne [lsort $view]} {
                lappend moved "$name (block [lsort $own], abstract [lsort $view])"
            }
            if {[llength $view] != 1} {
                lappend misplaced "$name has [llength $view] shapes"
                continue
            }
            lassign [lindex $view 0] layer x1 y1 x2 y2
            set x [expr {($x1 + $x2) / 2}]
            set y [expr {($y1 + $y2) / 2}]
            set west [expr {$x1 == 0}]
            set east [expr {abs($x2 - $die_width) < 0.001}]
            set south [expr {$y1 == 0}]
            lassign [expected_place $name] place want_layer
            switch -glob $place {
                west { set ok [expr {$west && $y < $bank_bottom}] }
                east { set ok [expr {$east && $y < $bank_bottom}] }
                south { set ok $south }
                corner { set ok [expr {$south && $x < 20.0}] }
                stripe* {
                    set low [expr {$core_left + [string range $place 6 end] * $stripe}]
                    set ok [expr {$south && $x >= $low && $x < $low + $stripe}]
                }
                default { set ok 0 }
            }
            if {!$ok || $layer ne $want_layer} {
                lappend misplaced [format "%s at (%.3f, %.3f) on %s, want %s on %s" $name $x $y $layer $place $want_layer]
            } else {
                dict incr sides [regsub {stripe[0-9]} $place south]
            }
        }
        foreach name [dict keys $shapes] {
            lappend moved "$name (in the abstract only)"
        }
        result [expr {[llength $moved] == 0}] lef_pins \
            [string trim "$signal_pins signal pins, [llength $moved] differ from the block's pins [lrange $moved 0 3]"]
        result [expr {[llength $misplaced] == 0}] lef_sides \
            [string trim "[join [lmap {place count} $sides {list $count $place}] {, }] pins on their edge and layer,\
            [llength $misplaced] off [lrange $misplaced 0 3]"]
    }

    # Time the block with the compared ports constrained alone, in mission mode
    puts "Timing the block at $tag"
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
    constrain
    report_tns
    set block_figures [measure]
    set file [open $figures w]
    dict for {key value} $block_figures {
        puts $file [format "%s %s %s %.3f" {*}$key $value]
    }
    close $file
    puts "Wrote [dict size $block_figures] figures to $figures"

    # Write a wrapper with the block's ports around one instance of the model
    set buses {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set index -1
        regexp {^(.*)\[([0-9]+)\]$} $name -> name index
        set direction [expr {[$bterm getIoType] eq "OUTPUT" ? "output" : "input"}]
        if {![dict exists $buses $name] || $index > [lindex [dict get $buses $name] 1]} {
            dict set buses $name [list $direction $index]
        }
    }
    set file [open $wrapper w]
    puts $file "module nlm_views ([join [dict keys $buses] {, }]);"
    dict for {name port} $buses {
        lassign $port direction index
        puts $file [expr {$index < 0 ? "  $direction $name;" : "  $direction \[$index:0\] $name;"}]
    }
    puts $file "  nlm view ([join [lmap name [dict keys $buses] {string cat . $name ( $name )}] {, }]);"
    puts $file "endmodule"
    close $file
    finish
}

# Time the model of this corner in the wrapper, as the SoC's timer reads it
need model $views/nlm_$tag.lib
need figures $figures
need wrapper $wrapper
puts "Timing $views/nlm_$tag.lib"
read_liberty $views/nlm_$tag.lib
read_verilog $wrapper
link_design nlm_views
constrain
report_tns
set view_figures [measure]

# Compare with the block's own figures
set block_figures {}
set file [open $figures]
while {[gets $file line] >= 0} {
    if {[llength $line] != 4 || ![string is double [lindex $line 3]]} {
        result 0 figures "unparsed line in $figures: $line"
        continue
    }
    dict set block_figures [lrange $line 0 2] [lindex $line 3]
}
close $file
puts [format "  %-16s %-16s %-5s %9s %9s %8s" check port edge block view diff]
set compared 0
set worst 0.0
dict for {key value} $block_figures {
    if {![dict exists $view_figures $key]} {
        result 0 timing_[lindex $key 1] "the model has no [lindex $key 0] figure for the [lindex $key 2] of [lindex $key 1]"
        continue
    }
    set difference [expr {[dict get $view_figures $key] - $value}]
    puts [format "  %-16s %-16s %-5s %9.2f %9.2f %+8.2f" {*}$key $value [dict get $view_figures $key] $difference]
    set worst [expr {max($worst, abs($difference))}]
    incr compared
}
set expected [expr {4 * [llength $inputs] + 2 * [llength $outputs]}]
result [expr {$compared == $expected && $worst <= $tolerance}] timing_$tag \
    [format "%d of %d figures compared, largest difference %.2f ps (at most %s)" $compared $expected $worst $tolerance]
finish
