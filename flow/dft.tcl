# Scan groups, test clocks and chains
source flow/kit.tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $build/dft $reports
read_db $build/place/$::env(DESIGN).odb
source flow/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set groups $::env(SCAN_GROUPS)
set chains_per_group $::env(CHAINS_PER_GROUP)
set chain_count [expr {$groups * $chains_per_group}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Follow a net back through buffers and inverters to the instance that drives it
proc driver_through_buffers {net} {
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[[$driver getMaster] isSequential] || [llength $inputs] != 1} {
            return $driver
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# Collect the flops whose D pin a net reaches through buffers and inverters
proc flops_fed_by {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                if {[[$iterm getMTerm] getName] eq "D"} {
                    lappend found $inst
                }
                continue
            }
            set inputs 0
            set outputs {}
            foreach term [$inst getITerms] {
                if {[$term isInputSignal]} {
                    incr inputs
                } elseif {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                    lappend outputs [$term getNet]
                }
            }
            if {$inputs == 1} {
                lappend nets {*}$outputs
            }
        }
    }
    return $found
}

# Find the scan flops, which flow/scan.tcl made from every core flop on clk
set clock_net [[$block findBTerm clk] getNet]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL" && [[$inst getMaster] isSequential]} {
        lappend flops [list $inst {*}[center $inst]]
    }
}
set flop_count [llength $flops]
puts "Found $flop_count scan flops"

# The stream ports are timed in scan test against the scan clock of the group at their
# edge (constraints/shift.sdc and capture.sdc), so their pin registers join that group:
# each is sorted into the stripes at its port's x, wherever it was placed.
set port_x {}
foreach bterm [$block getBTerms] {
    if {![string match {[sm]_axis_*} [$bterm getName]]} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "OUTPUT"} {
        set registers [driver_through_buffers $net]
    } else {
        set registers [flops_fed_by $net]
    }
    foreach inst $registers {
        if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
            dict set port_x [$inst getName] $x
        }
    }
}
set flops [lmap flop $flops {
    set name [[lindex $flop 0] getName]
    list {*}$flop [expr {[dict exists $port_x $name] ? [dict get $port_x $name] : [lindex $flop 1]}]
}]
puts "[dict size $port_x] stream port registers join the group at their port's edge"

# Size the chains to within one flop. The longer chains are spread over the groups
# first, so that the groups also differ by one flop at most.
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
for {set group 0} {$group < $groups} {incr group} {
    set group_size 0
    for {set k 0} {$k < $chains_per_group} {incr k} {
        set length [expr {$base + (($k * $groups + $group) < $extra ? 1 : 0)}]
        dict set chain_length [expr {$group * $chains_per_group + $k}] $length
        incr group_size $length
    }
    dict set group_sizes $group $group_size
}

# Cut the flops into vertical stripes of equal count, west to east, and each stripe
# into one column a chain. A chain climbs the west half of its column and comes back
# down the east half, row by row in alternate directions, so that both of its ends
# are at the south edge with the group's scan ports.
set by_x [lsort -integer -index 3 [lsort -integer -index 1 [lsort -integer -index 2 $flops]]]
set start 0
set chains {}
for {set group 0} {$group < $groups} {incr group} {
    set stripe [lrange $by_x $start [expr {$start + [dict get $group_sizes $group] - 1}]]
    incr start [dict get $group_sizes $group]
    dict set stripe_edges $group [list [lindex $stripe 0 1] [lindex $stripe end 1]]
    set offset 0
    for {set k 0} {$k < $chains_per_group} {incr k} {
        set length [dict get $chain_length [expr {$group * $chains_per_group + $k}]]
        set column [lrange $stripe $offset [expr {$offset + $length - 1}]]
        incr offset $length
        set half [expr {($length + 1) / 2}]
        set legs [list [lrange $column 0 [expr {$half - 1}]] [lrange $column $half end]]
        set order {}
        foreach leg $legs direction {increasing decreasing} {
            set rows {}
            foreach flop $leg {
                dict lappend rows [expr {[lindex $flop 2] / $row_height}] $flop
            }
            foreach row [lsort -integer -$direction [dict keys $rows]] {
                set sense [expr {$row % 2 ? "-decreasing" : "-increasing"}]
                foreach flop [lsort -integer $sense -index 1 [dict get $rows $row]] {
                    lappend order [lindex $flop 0]
                }
            }
        }
        lappend chains $order
    }
}

# Put a synchronizer's first stage right before its second stage, so that it feeds
# nothing but that flop and never ends a chain. It swaps places with the flop that
# preceded the second stage, which keeps the chain lengths.
foreach entry $flops {
    set first [lindex $entry 0]
    set source [driver_through_buffers [[$first findITerm D] getNet]]
    if {$source eq "" || [$source findITerm CLK] eq "NULL"} continue
    if {[[$source findITerm CLK] getNet] eq $clock_net} continue
    set second [flops_fed_by [[$first findITerm QN] getNet]]
    if {[llength $second] != 1} {
        error "synchronizer stage [$first getName] feeds [llength $second] flops"
    }
    foreach inst [list $first [lindex $second 0]] {
        for {set c 0} {$c < $chain_count} {incr c} {
            set position [lsearch -exact [lindex $chains $c] $inst]
            if {$position >= 0} {
                dict set positions $inst [list $c $position]
                break
            }
        }
    }
    lassign [dict get $positions [lindex $second 0]] c position
    if {$position == 0} {
        set follower [lindex $chains $c 1]
        lset chains $c 0 $follower
        lset chains $c 1 [lindex $second 0]
        dict set positions $follower [list $c 0]
        set position 1
    }
    set before [lindex $chains $c [expr {$position - 1}]]
    lassign [dict get $positions $first] first_chain first_position
    lset chains $c [expr {$position - 1}] $first
    lset chains $first_chain $first_position $before
    puts "Synchronizer stage [$first getName] precedes [[lindex $second 0] getName] in chain $c"
}

# Record each flop's group
for {set c 0} {$c < $chain_count} {incr c} {
    foreach inst [lindex $chains $c] {
        dict set flop_group $inst [expr {$c / $chains_per_group}]
    }
}

# Give other clk loads (macros, reset synchronizer) the group of the stripe they stand in
set boundaries {}
for {set group 1} {$group < $groups} {incr group} {
    lappend boundaries [expr {([lindex [dict get $stripe_edges [expr {$group - 1}]] 1] + \
        [lindex [dict get $stripe_edges $group] 0]) / 2}]
}
proc group_of {iterm} {
    set inst [$iterm getInst]
    if {[dict exists $::flop_group $inst]} {
        return [dict get $::flop_group $inst]
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set group 0
    foreach boundary $::boundaries {
        if {$x > $boundary} {
            incr group
        }
    }
    return $group
}

# Insert the test clock muxes at the clock entry. Each passes clk while scan_mode is
# low and its group's scan clock while it is high.
set entry [[$block findBTerm clk] getBBox]
set entry_x [expr {([$entry xMin] + [$entry xMax]) / 2}]
set entry_y [[$block getCoreArea] yMin]

# Take scan_mode after its port buffer
set mode_net [[$block findBTerm scan_mode] getNet]
set mode_loads [$mode_net getITerms]
if {[llength $mode_loads] == 1} {
    set port_buffer [[lindex $mode_loads 0] getInst]
    if {[get_property [lindex [get_lib_cells */[[$port_buffer getMaster] getName]] 0] is_buffer]} {
        set mode_net [[$port_buffer findITerm Y] getNet]
    }
}
set mode_low [odb::dbNet_create $block scan_mode_n]
set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] test_clock_select]
[$inverter findITerm A] connect $mode_net
[$inverter findITerm Y] connect $mode_low
$inverter setLocation $entry_x $entry_y
$inverter setPlacementStatus PLACED

# Stop on a database without the clock Vt's cells. The floorplan stage brings them in,
# so a database made before they joined the kit needs the flow run again from there.
set input_master [$db findMaster BUFx12f_ASAP7_75t_$::env(CLOCK_VT)]
set mux_master [$db findMaster AO22x2_ASAP7_75t_$::env(CLOCK_VT)]
if {$input_master eq "NULL" || $mux_master eq "NULL"} {
    error "the placed database has no $::env(CLOCK_VT) cells for the test clock muxes and clock input buffers"
}

# Buffer clk and each scan clock at its port, ahead of the muxes. Each net takes a name
# apart from its buffer's, since a Verilog netlist cannot hold both under one name. A
# BUFx12f is faster than a BUFx16f behind the port's driver, at the same input load (3.7 ps
# less insertion at the clock-tree stage of release 1.3; a BUFx24 adds 6 ps).
foreach port {clk scan_clk0 scan_clk1 scan_clk2 scan_clk3} {
    set port_net [[$block findBTerm $port] getNet]
    set buffer [odb::dbInst_create $block $input_master ${port}_input]
    set net [odb::dbNet_create $block ${port}_input_net]
    $net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $entry_x $entry_y
    $buffer setPlacementStatus PLACED
}
set clock_net [$block findNet clk_input_net]
for {set group 0} {$group < $groups} {incr group} {
    set mux [odb::dbInst_create $block $mux_master test_clock_mux$group]
    set net [odb::dbNet_create $block test_clock$group]
    $net setSigType CLOCK
    [$mux findITerm A1] connect $clock_net
    [$mux findITerm A2] connect $mode_low
    [$mux findITerm B1] connect [$block findNet scan_clk${group}_input_net]
    [$mux findITerm B2] connect $mode_net
    [$mux findITerm Y] connect $net
    $mux setLocation $entry_x $entry_y
    $mux setPlacementStatus PLACED
    dict set group_clock $group $net
}

# Move every clk load to its group's mux. A clock gate whose registers span several
# groups keeps the largest share and is cloned once for each other group.
set clones 0
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} continue
    if {[string match test_clock_mux* [$inst getName]]} continue
    if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} {
        $iterm disconnect
        $iterm connect [dict get $group_clock [group_of $iterm]]
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set shares {}
    foreach load [$gated getITerms] {
        if {[$load isInputSignal]} {
            dict lappend shares [group_of $load] $load
        }
    }
    set ranked [lsort -integer -decreasing -index 1 [lmap {group loads} $shares {list $group [llength $loads]}]]
    set home [lindex $ranked 0 0]
    $iterm disconnect
    $iterm connect [dict get $group_clock $home]
    foreach {group loads} $shares {
        set gate $inst
        if {$group != $home} {
            set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_group$group"]
            set net [odb::dbNet_create $block "[$gated getName]_group$group"]
            $net setSigType CLOCK
            foreach pin {ENA SE} {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            [$gate findITerm CLK] connect [dict get $group_clock $group]
            [$gate findITerm GCLK] connect $net
            foreach load $loads {
                $load disconnect
                $load connect $net
            }
            incr clones
        }

        # Stand each gate at the middle of its registers
        if {[dict size $shares] > 1} {
            set sum_x 0
            set sum_y 0
            foreach load $loads {
                lassign [center [$load getInst]] x y
                incr sum_x $x
                incr sum_y $y
            }
            $gate setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
            $gate setPlacementStatus PLACED
        }
    }
}
puts "Cloned $clones clock gates"

# Stitch the chains from scan_in to scan_out. SI takes the previous flop's QN, so
# the stored value inverts at every hop.
set tie_nets {}
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set gates {}
for {set c 0} {$c < $chain_count} {incr c} {
    set previous [[$block findBTerm "scan_in\[$c\]"] getNet]
    foreach inst [lindex $chains $c] {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous [$output getNet]
    }

    # Drive scan_out from the last flop through an AND2 with scan_mode, which holds the port
    # low outside scan mode as the RTL does, so that the netlist's scan outputs are known
    # after reset. The gate feeds the port buffer where there is one; sign-off wants a
    # buffer at every port.
    set gate [odb::dbInst_create $block $gate_master scan_out_gate$c]
    set gated_net [odb::dbNet_create $block scan_out_gated$c]
    [$gate findITerm A] connect $previous
    [$gate findITerm Y] connect $gated_net
    set port_net [[$block findBTerm "scan_out\[$c\]"] getNet]
    set driver [driver_through_buffers $port_net]
    set port_driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set port_driver [$iterm getInst]
        }
    }
    if {$port_driver ne "" && $port_driver ne $driver} {
        foreach iterm [$port_driver getITerms] {
            if {[$iterm isInputSignal]} {
                set buffer_input $iterm
            }
        }
        lappend tie_nets [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $gated_net
        lassign [$port_driver getLocation] x y
    } else {
        if {$port_driver ne ""} {
            lappend tie_nets $port_net
        }
        set bterm [$block findBTerm "scan_out\[$c\]"]
        $bterm disconnect
        $bterm connect $gated_net
        set x [[$bterm getBBox] xMin]
        set y $entry_y
    }

    # Stand the gate at the port
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend gates [list $gate $x $y]
}

# Feed scan_mode to the gates through a chain of buffers along the south edge, one for
# every four gates. A single net along the 190 um of scan ports had 386 ps of slew on
# the routed layout of route-5a, against the 320 ps limit.
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_R]
set previous $mode_net
set gates [lsort -integer -index 1 $gates]
for {set first 0} {$first < [llength $gates]} {incr first 4} {
    set group [lrange $gates $first [expr {$first + 3}]]
    set sum_x 0
    foreach entry $group {
        incr sum_x [lindex $entry 1]
    }
    set index [expr {$first / 4}]
    set buffer [odb::dbInst_create $block $buffer_master scan_mode_buffer$index]
    set net [odb::dbNet_create $block scan_mode_chain$index]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    foreach entry $group {
        [[lindex $entry 0] findITerm B] connect $net
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [lindex $group 0 2]
    $buffer setPlacementStatus PLACED
    set previous $net
}

# Remove the tie cells that only served scan_out
foreach net [lsort -unique $tie_nets] {
    set loads 0
    set tie ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } else {
            set tie [$iterm getInst]
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        if {$tie ne ""} {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
}

# Buffer each scan_in port, as placement did for the other inputs
for {set c 0} {$c < $chain_count} {incr c} {
    set bterm [$block findBTerm "scan_in\[$c\]"]
    set box [$bterm getBBox]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$bterm getName]] \
        -location [list [expr {double([$box xMin]) / $dbu}] [expr {double($entry_y) / $dbu}]] \
        -buffer_name scan_input$c -net_name scan_input$c
}

# Legalize the new and moved cells and connect their supply pins
detailed_placement
check_placement -verbose
global_connect

# Report the groups and chains
set summary [open $reports/dft_summary.rpt w]
puts $summary "stage dft"
puts $summary "scan flops $flop_count, clock gates cloned $clones, scan outputs gated with scan_mode [llength $gates]"
for {set group 0} {$group < $groups} {incr group} {
    lassign [dict get $stripe_edges $group] west east
    set lengths {}
    for {set k 0} {$k < $chains_per_group} {incr k} {
        lappend lengths [llength [lindex $chains [expr {$group * $chains_per_group + $k}]]]
    }
    puts $summary [format "group %d: %d flops from x %.1f to %.1f um, chains %s" $group \
        [dict get $group_sizes $group] [expr {$west / 1000.0}] [expr {$east / 1000.0}] $lengths]
}
close $summary
puts [read [open $reports/dft_summary.rpt]]

# Check that every register is still clocked in mission mode
read_sdc constraints/flow.sdc
check_setup -verbose > $reports/dft_check_setup.rpt

write_db $build/dft/$::env(DESIGN).odb
write_verilog $build/dft/$::env(DESIGN).v
