# Clock tree
source flow/kit.tcl
source flow/summary.tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $build/cts $reports
read_db $build/dft/$::env(DESIGN).odb
source flow/setup.tcl

set block [ord::get_db_block]
set groups $::env(SCAN_GROUPS)

# Start the clk trees at the four test clock muxes. With clk on its port, the tree builder
# also buffers the port net to the muxes, which sit beside the port, as a tree of its own
# that spans the die and costs about 160 ps.
create_clock -name clk -period 1176 [get_pins test_clock_mux*/Y]
create_clock -name tap_tck -period 40000 [get_ports tap_tck]

# Lock the test clock muxes at the clock entry, since the tree builder moves clock gates,
# and with them the muxes, towards their sinks
for {set group 0} {$group < $groups} {incr group} {
    [$block findInst test_clock_mux$group] setPlacementStatus LOCKED
}

# Take the SRAM clock pins off the group nets, since the tree builder would put them on a
# macro tree of their own, clocked well ahead of the registers. They are hung on the
# register tree afterwards.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend macro_pins [list $pin [[$pin getNet] getName]]
    $pin disconnect
}
puts "Disconnected [llength $macro_pins] SRAM clock pins"

# Build the trees of the four group nets and tap_tck with LVT fast buffers
set buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $buffers -root_buf BUFx12f_ASAP7_75t_L \
    -sink_clustering_enable -sink_clustering_size 30 -repair_clock_nets -apply_ndr none

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The sink clustering can leave a few registers in a leaf cluster far from the rest, whose
# clock pins then see a slow edge at the end of a long wire (141.6 ps against 60 at the
# typical corner in run route-1). The registers on a clock buffer's net that lie more than
# 45 um from it get a buffer of their own at their center, driven from that buffer's input
# net, so that they are clocked at the same level.
proc split_far_sinks {limit_um} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    set limit [expr {int($limit_um * 1000)}]
    set split 0
    set moved 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        lassign [center [$driver getBBox]] driver_x driver_y
        set far {}
        foreach iterm [$net getITerms] {
            set sink [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || ![$sink isSequential] || [$sink isBlock] || [$sink findMTerm GCLK] ne "NULL"} continue
            lassign [center [[$iterm getInst] getBBox]] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
                lappend far $iterm
            }
        }
        if {![llength $far]} continue
        set sum_x 0
        set sum_y 0
        foreach iterm $far {
            lassign [center [[$iterm getInst] getBBox]] x y
            incr sum_x $x
            incr sum_y $y
        }
        set buffer [odb::dbInst_create $block $master clock_split${split}_buffer]
        set split_net [odb::dbNet_create $block clock_split$split]
        $split_net setSigType CLOCK
        [$buffer findITerm A] connect [[$driver findITerm A] getNet]
        [$buffer findITerm Y] connect $split_net
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $split_net
        }
        $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
        $buffer setPlacementStatus PLACED
        incr split
        incr moved [llength $far]
    }
    puts "Split $moved far clock sinks off $split clock nets"
}
split_far_sinks 45

# Give each SRAM its own clock buffer beside its clock pin, driven by the parent net of the
# nearest register leaf buffer of its group, so that the macro is clocked with the registers
foreach entry $macro_pins {
    lassign $entry pin root_name
    set leaves {}
    set nets [list [$block findNet $root_name]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master findMTerm GCLK] ne "NULL"} continue
            if {[$master isSequential] && ![$master isBlock]} {
                incr registers
            } elseif {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
        if {$registers} {
            lappend leaves $net
        }
    }
    lassign [center [$pin getBBox]] pin_x pin_y
    set best ""
    foreach net $leaves {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [center [[$iterm getInst] getBBox]] x y
                set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best [$iterm getInst]
                    set best_distance $distance
                }
            }
        }
    }
    set macro [[$pin getInst] getName]
    set name clock_[string map {.macro ""} $macro]

    # Name the buffer apart from its net, since a Verilog netlist cannot hold a cell and a
    # net of one name
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set outline [[$pin getInst] getBBox]
    if {$pin_x < ([$outline xMin] + [$outline xMax]) / 2} {
        set x [expr {[$outline xMin] - 2000}]
    } else {
        set x [expr {[$outline xMax] + 500}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "%s clocked by %s, beside %s, %.1f um from the pin" $macro $name [$best getName] \
        [expr {$best_distance / 1000.0}]]
}
detailed_placement

# Estimate the clock wires, which the estimate skips while the clocks are still ideal
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the four group trees for clk. Buffers at the roots of the nearer groups delay
# them to the mean latency of the latest group, which serves capture mode too.
proc mean_latency {group} {
    set latencies [sink_latencies [clock_sinks [[ord::get_db_block] findNet test_clock$group]]]
    return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}
set means {}
for {set group 0} {$group < $groups} {incr group} {
    lappend means [mean_latency $group]
}
set target [tcl::mathfunc::max {*}$means]
puts "Group mean latencies [lmap mean $means {format %.1f $mean}] ps, target [format %.1f $target] ps"
for {set group 0} {$group < $groups} {incr group} {
    set mux [$block findInst test_clock_mux$group]
    lassign [center [$mux getBBox]] x y
    set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    set added 0
    while {$target - [mean_latency $group] > 8.0 && $added < 12} {
        set root [[$mux findITerm Y] getNet]
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets [$root getName]] -location $location \
            -buffer_name clock_balance${group}_$added -net_name clock_balance${group}_$added
        incr added
        estimate_parasitics -placement
    }
    puts [format "group %d: %d balance buffers, mean latency %.1f ps" $group $added [mean_latency $group]]
}
detailed_placement

# Time the built tree. The SDC is read again so that the port budgets follow the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
estimate_parasitics -placement
report_clock_latency -clocks clk -include_internal_latency -digits 1 > $reports/cts_latency.rpt

# Repair the slews and loads of the signal nets, such as clock gate enables that the moved
# gates have stretched, then setup, then hold with a margin, at both corners
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 15 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report timing and the trees
set summary [open $reports/cts_summary.rpt w]
write_stage_summary $summary cts
write_clock_summary $summary $groups
close $summary
puts [read [open $reports/cts_summary.rpt]]
report_checks -corner slow -path_delay max -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/cts_setup_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt

write_db $build/cts/$::env(DESIGN).odb
