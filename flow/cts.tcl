# Clock tree
source flow/kit.tcl
source flow/summary.tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $build/cts $reports
read_db $build/dft/$::env(DESIGN).odb
source flow/setup.tcl

source flow/clock_tree.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set groups $::env(SCAN_GROUPS)
set clock_vt $::env(CLOCK_VT)

# Move the clock gates to the clock Vt, keeping their drive
set gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] eq "NULL"} continue
    regexp {^(ICG[^_]*)_} [$master getName] -> family
    $inst swapMaster [clock_master $family]
    incr gates
}
puts "$gates clock gates on $clock_vt"

# Take the SRAM clock pins off the group nets. They get chains of their own from the
# distribution once the register leaves are built.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend macro_pins [list $pin [[$pin getNet] getName]]
    $pin disconnect
}
puts "Disconnected [llength $macro_pins] SRAM clock pins"

# Find each group's stripe from the registers it clocks, directly or behind a clock gate.
# The root stands at the middle of the stripe, four taps at the middles of its quadrants
# and sixteen subtaps at the middles of theirs, so that every branch of a level has the
# same length.
proc register_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set gclk [$inst findITerm GCLK]
        if {$gclk ne "NULL"} {
            foreach load [[$gclk getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lappend points [center [[$load getInst] getBBox]]
                }
            }
        } elseif {[[$inst getMaster] isSequential]} {
            lappend points [center [$inst getBBox]]
        }
    }
    return $points
}
for {set group 0} {$group < $groups} {incr group} {
    set points [register_points [$block findNet test_clock$group]]
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set count [llength $xs]
    set x0 [lindex $xs [expr {$count / 50}]]
    set x1 [lindex $xs [expr {$count - 1 - $count / 50}]]
    set y0 [lindex $ys [expr {$count / 50}]]
    set y1 [lindex $ys [expr {$count - 1 - $count / 50}]]
    set root_x [expr {($x0 + $x1) / 2}]
    set root_y [expr {($y0 + $y1) / 2}]
    set step_x [expr {($x1 - $x0) / 4}]
    set step_y [expr {($y1 - $y0) / 4}]
    dict set stripes $group [list $root_x $root_y $step_x $step_y]
    puts [format "group %d: %d registers from (%.1f, %.1f) to (%.1f, %.1f) um, root at (%.1f, %.1f) um" $group \
        $count [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] \
        [expr {$root_x / 1000.0}] [expr {$root_y / 1000.0}]]
}
proc tap_point {group tap} {
    lassign [dict get $::stripes $group] x y step_x step_y
    return [list [expr {$x + ($tap % 2 ? 1 : -1) * $step_x}] [expr {$y + ($tap / 2 ? 1 : -1) * $step_y}]]
}
proc subtap_point {group subtap} {
    lassign [dict get $::stripes $group] x y step_x step_y
    lassign [tap_point $group [expr {$subtap / 4}]] x y
    set part [expr {$subtap % 4}]
    return [list [expr {$x + ($part % 2 ? 1 : -1) * $step_x / 2}] [expr {$y + ($part / 2 ? 1 : -1) * $step_y / 2}]]
}
proc subtap_of {group x y} {
    lassign [dict get $::stripes $group] root_x root_y
    set tap [expr {($x >= $root_x ? 1 : 0) + ($y >= $root_y ? 2 : 0)}]
    lassign [tap_point $group $tap] tap_x tap_y
    return [expr {4 * $tap + ($x >= $tap_x ? 1 : 0) + ($y >= $tap_y ? 2 : 0)}]
}

# Trunks run from the test clock muxes at the entry to the roots with a buffer beside the
# mux and then one every 100 um or less. Every trunk is as long as the longest, so that the
# groups match wire for wire at every corner and on every layer: it runs east along the
# south edge, north to the root's height, and back west to the root where it has length to
# spare. The trunk buffers and the root are BUFx12f: at the same input load, a BUFx16f
# root read 4 ps later on the clock wire model and a BUFx24 root 5 ps later.
lassign [center [[$block findInst test_clock_mux0] getBBox]] entry_x entry_y
set longest 0
for {set group 0} {$group < $groups} {incr group} {
    lassign [dict get $stripes $group] root_x root_y
    set longest [expr {max($longest, abs($root_x - $entry_x) + abs($root_y - $entry_y))}]
}
set stages [expr {int(ceil($longest / (100.0 * $dbu)))}]
puts "Trunks of $stages stages and a root, [expr {$longest / 1000.0}] um long"
proc trunk_point {group fraction} {
    global entry_x entry_y longest
    lassign [dict get $::stripes $group] root_x root_y
    set rise [expr {abs($root_y - $entry_y)}]
    set turn_x [expr {($longest - $rise + $entry_x + $root_x) / 2.0}]
    set along [expr {$longest * $fraction}]
    set east [expr {$turn_x - $entry_x}]
    if {$along <= $east} {
        return [list [expr {$entry_x + $along}] $entry_y]
    }
    if {$along <= $east + $rise} {
        return [list $turn_x [expr {$entry_y + ($along - $east)}]]
    }
    return [list [expr {$turn_x - ($along - $east - $rise)}] $root_y]
}

set trunk_nets {}
set leaves 0
set gate_copies 0
set branches 0
set leaf_sets 0
set subtap_splits 0
for {set group 0} {$group < $groups} {incr group} {
    set mux [$block findInst test_clock_mux$group]
    set net [[$mux findITerm Y] getNet]
    set loads [sink_items $net]
    foreach item $loads {
        [lindex $item 2] disconnect
    }

    # Find the middle of each subtap's registers
    set subtap_points [dict create]
    foreach item $loads {
        set inst [[lindex $item 2] getInst]
        set items [list $item]
        if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
            set items [sink_items [[$inst findITerm GCLK] getNet]]
        }
        foreach sink $items {
            lassign $sink x y
            dict lappend subtap_points [subtap_of $group $x $y] [list $x $y]
        }
    }

    # Build the trunk, the root, the taps, and the subtaps at the middles of their registers
    lassign [dict get $stripes $group] root_x root_y
    lappend trunk_nets $net
    for {set stage 0} {$stage < $stages} {incr stage} {
        lassign [trunk_point $group [expr {double($stage) / $stages}]] x y
        set net [add_buffer clock_trunk${group}_$stage [clock_master BUFx12f] $net $x $y]
        lappend trunk_nets $net
    }
    set root_net [add_buffer clock_root$group [clock_master BUFx12f] $net $root_x $root_y]
    lappend trunk_nets $root_net
    for {set tap 0} {$tap < 4} {incr tap} {
        lassign [tap_point $group $tap] x y
        set tap_net [add_buffer clock_tap${group}_$tap [clock_master BUFx16f] $root_net $x $y]
        lappend trunk_nets $tap_net
        for {set part 0} {$part < 4} {incr part} {
            set subtap [expr {4 * $tap + $part}]
            lassign [subtap_point $group $subtap] x y
            if {[dict exists $subtap_points $subtap]} {
                lassign [centroid [dict get $subtap_points $subtap]] x y
            }
            dict set subtap_nets $group $subtap \
                [add_buffer clock_subtap${group}_$subtap [clock_master BUFx16f] $tap_net $x $y]
        }
    }

    # Sort the sinks by subtap. A clock gate whose registers span several subtaps is copied
    # for each subtap that holds eight or more of them, and the rest join the nearest of those.
    set free [dict create]
    foreach item $loads {
        lassign $item x y iterm
        set inst [$iterm getInst]
        if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} {
            dict lappend free [subtap_of $group $x $y] $item
            continue
        }
        set gated [[$inst findITerm GCLK] getNet]
        set shares [dict create]
        foreach sink [sink_items $gated] {
            lassign $sink sx sy
            dict lappend shares [subtap_of $group $sx $sy] $sink
        }
        set ranked [lsort -integer -decreasing -index 1 [lmap {part members} $shares {list $part [llength $members]}]]
        set home [lindex $ranked 0 0]
        set large [lmap entry $ranked {expr {[lindex $entry 1] >= 8 ? [lindex $entry 0] : [continue]}}]
        set parts [dict create]
        foreach {part members} $shares {
            if {[llength $members] < 8} {
                lassign [centroid $members] x y
                set part $home
                set best ""
                foreach other $large {
                    lassign [subtap_point $group $other] other_x other_y
                    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
                    if {$best eq "" || $distance < $best} {
                        set best $distance
                        set part $other
                    }
                }
            }
            dict lappend parts $part {*}$members
        }

        # Give each part of up to 40 registers a gate at its middle, above its leaves, and
        # size the gate by its leaf count
        set first 1
        foreach {part members} $parts {
            foreach chunk [bisect $members 40] {
                if {$first} {
                    set gate $inst
                    set gate_net $gated
                    set first 0
                } else {
                    set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_part$gate_copies"]
                    set gate_net [odb::dbNet_create $block "[$gated getName]_part$gate_copies"]
                    $gate_net setSigType CLOCK
                    foreach pin {ENA SE} {
                        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
                    }
                    [$gate findITerm GCLK] connect $gate_net
                    incr gate_copies
                }
                [$gate findITerm CLK] connect [dict get $subtap_nets $group $part]
                lassign [centroid $chunk] x y
                place_at $gate $x $y
                set count [build_leaves clock_leaf${group}_[incr leaf_sets] $gate_net $chunk 20]
                $gate swapMaster [clock_master [expr {$count <= 1 ? "ICGx2" : "ICGx4"}]]
                incr leaves $count
            }
        }
    }

    # Free-running sinks get leaves of up to 20 under branch buffers of up to six leaves,
    # so that they pass as many stages as the gated ones
    foreach {subtap members} $free {
        set clusters [bisect $members 20]
        set centers {}
        set index 0
        foreach cluster $clusters {
            lappend centers [list {*}[centroid $cluster] $index]
            incr index
        }
        foreach branch [bisect $centers 6] {
            lassign [centroid $branch] x y
            set size [expr {[llength $branch] <= 2 ? "BUFx6f" : ([llength $branch] <= 4 ? "BUFx12f" : "BUFx16f")}]
            set branch_net [add_buffer clock_branch${group}_[incr branches] [clock_master $size] \
                [dict get $subtap_nets $group $subtap] $x $y]
            foreach center $branch {
                incr leaves [build_leaves clock_leaf${group}_[incr leaf_sets] $branch_net \
                    [lindex $clusters [lindex $center 2]] 20]
            }
        }
    }

    # Give each subtap a drive for its load count, and split one with more than twelve
    # loads into parallel buffers of up to twelve
    foreach {subtap net} [dict get $subtap_nets $group] {
        set items [sink_items $net]
        set buffer [$block findInst clock_subtap${group}_$subtap]
        if {[llength $items] > 6} {
            $buffer swapMaster [clock_master BUFx24]
        }
        if {[llength $items] <= 12} continue
        set tap_net [[$buffer findITerm A] getNet]
        set parts [lassign [bisect $items 12] kept]
        set index 0
        foreach part $parts {
            lassign [centroid $part] x y
            set size [expr {[llength $part] > 6 ? "BUFx24" : "BUFx16f"}]
            set part_net [add_buffer clock_subtap${group}_${subtap}_[incr index] [clock_master $size] $tap_net $x $y]
            foreach item $part {
                [lindex $item 2] disconnect
                [lindex $item 2] connect $part_net
            }
            incr subtap_splits
        }
    }
}
puts "$leaves leaves, $branches branch buffers, $gate_copies clock gate copies, $subtap_splits subtap splits"

# Feed each SRAM from the nearest subtap of its group through a buffer beside its clock
# pin. A second buffer, for the level of the register leaves, made the SRAMs the latest
# sinks of their groups.
foreach entry $macro_pins {
    lassign $entry pin group_net
    regexp {test_clock(\d+)} $group_net -> group
    lassign [center [$pin getBBox]] pin_x pin_y
    set best ""
    foreach {subtap net} [dict get $subtap_nets $group] {
        lassign [center [[$block findInst clock_subtap${group}_$subtap] getBBox]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
            set best_point [list $x $y]
        }
    }
    lassign $best_point tap_x tap_y
    set outline [[$pin getInst] getBBox]
    set end_x [expr {$pin_x < ([$outline xMin] + [$outline xMax]) / 2 ? [$outline xMin] - 1500 : [$outline xMax] + 1500}]
    set macro [string map {.macro ""} [[$pin getInst] getName]]
    set net $best
    set net [add_buffer clock_$macro [clock_master BUFx16f] $net $end_x $pin_y]
    $pin connect $net
    puts [format "%s clocked from %s, %.1f um away" $macro [$best getName] [expr {$best_distance / 1000.0}]]
}

# The gate copies took their SE from the scan_en tree leaf of the original gate, which then
# drives pins across the stripe (run clean-2: 44 SE pins over the slew limit at SS). Build
# the tree again below the port's input buffer, with the copies among its loads.
source flow/fanout_tree.tcl
set scan_en_net [$block findNet scan_en]
set port_loads [lmap iterm [$scan_en_net getITerms] {
    expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
}]
if {[llength $port_loads] != 1} {
    error "scan_en drives [llength $port_loads] loads, not the one input buffer of buffer_ports"
}
set port_buffer [lindex $port_loads 0]
set report [open $reports/cts_fanout.rpt w]
build_fanout_trees [list [[[$port_buffer findITerm Y] getNet] getName]] \
    BUFx4f_ASAP7_75t_L BUFx12f_ASAP7_75t_L 48 10 $report
close $report
puts [read [open $reports/cts_fanout.rpt]]
detailed_placement

# Build the TAP clock's tree with the clock Vt
create_clock -name tap_tck -period 40000 [get_ports tap_tck]
set buffers [lmap size {BUFx4f BUFx6f BUFx12f} {string cat ${size}_ASAP7_75t_$clock_vt}]
unset_dont_use [get_lib_cells [lmap name $buffers {string cat */ $name}]]
clock_tree_synthesis -buf_list $buffers -root_buf BUFx12f_ASAP7_75t_$clock_vt \
    -sink_clustering_enable -sink_clustering_size 24 -repair_clock_nets -apply_ndr none
set_dont_use [get_lib_cells [lmap name $buffers {string cat */ $name}]]
detailed_placement

# Time the trees with the flow's constraints
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -clocks clk -include_internal_latency -digits 1 > $reports/cts_latency_built.rpt

# Balance the groups for clk on the clock wire model (flow/clock_balance.tcl). Release
# 1.3's stage added a root delay buffer of 15.1 ps where the gap was 10.9 ps, which left
# its group the latest on the extracted layout; a change now has to fit into the gap. The
# ECO balances again on the extracted wires.
source flow/clock_balance.tcl
set balance [open $reports/cts_balance.rpt w]
balance_groups $groups 5.0 60.0 [expr {$stages - 1}] clock_delay {estimate_parasitics -placement} 17.5 $balance
close $balance
puts [read [open $reports/cts_balance.rpt]]
detailed_placement
estimate_parasitics -placement

# Move far port registers to leaves nearer the mean of all port registers
source flow/port_clock.tcl
set summary [open $reports/cts_clock.rpt w]
balance_port_registers 40 30 $summary 1
estimate_parasitics -placement

# Split clock nets whose pins exceed 60 ps of slew at the slow corner
source flow/clock_slew.tcl
repair_clock_pin_slew $block 60 25 50 16 BUFx12f_ASAP7_75t_$clock_vt $summary {estimate_parasitics -placement}
close $summary
detailed_placement

# Route the trunks and the root branches with double spacing. Double width is no legal
# width on M4 and M5 (their width tables go from 24 nm to 120 nm), and the router left 75
# such shapes on route-6's first trial.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
foreach net [lsort -unique $trunk_nets] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# Time the built tree. The SDC is read again so that the port budgets follow the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -clocks clk -include_internal_latency -digits 1 > $reports/cts_latency.rpt

# Repair the slews and loads of the signal nets, such as clock gate enables that the moved
# gates have stretched, then setup, then hold with a margin, at both corners
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -verbose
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
