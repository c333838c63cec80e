# SRAM read-data gates
source flow/kit.tcl
source flow/summary.tcl
set build $::env(BUILD)
set reports $build/reports
set eco $build/eco
file mkdir $eco $reports
read_db $::env(XB_START_ODB)
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set block [ord::get_db_block]
foreach corner {slow fast} {
    read_spef -corner $corner $eco/routed.spef
}

# Record the start layout for the routing of the changed nets
source flow/eco_nets.tcl
source flow/fanout_tree.tcl
record_layout $block $eco/route_cells.txt $eco/route_nets.txt
foreach inst [$block getInsts] {
    set cells([$inst getName]) [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
set summary [open $reports/eco_summary.rpt w]
puts $summary "start: release 1.1 routed layout, extracted, mission mode"
write_stage_summary $summary xb-start
flush $summary

# Gate and hold cells
set gate_master [[ord::get_db] findMaster $::env(XB_GATE_CELL)]
set invert_master [[ord::get_db] findMaster $::env(XB_INVERT_CELL)]
set hold_master [[ord::get_db] findMaster $::env(XB_HOLD_CELL)]
set dbu [$block getDbUnitsPerMicron]
set gate_width [$gate_master getWidth]
set clearance [expr {int(0.5 * $dbu)}]

# Take scan_mode after its input buffer, from the buffered branch when there is one, so
# that the test clock multiplexers' select net gains no load
proc port_net {block port} {
    set input [lindex [[[$block findBTerm $port] getNet] getITerms] 0]
    return [[[$input getInst] findITerm Y] getNet]
}
set scan_mode [port_net $block scan_mode]
foreach iterm [$scan_mode getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set scan_mode [[[$iterm getInst] findITerm Y] getNet]
        break
    }
}
set tap_reset [port_net $block tap_trst_n]

# Form read_hold_n = ~scan_mode | tap_trst_n, low only in scan test
set scan_mode_n [odb::dbNet_create $block read_hold_scan_n]
set invert [odb::dbInst_create $block $invert_master read_hold_invert]
[$invert findITerm A] connect $scan_mode
[$invert findITerm Y] connect $scan_mode_n
set hold_net [odb::dbNet_create $block read_hold_n]
if {$scan_mode_n eq "NULL" || $hold_net eq "NULL"} {
    error "read_hold_scan_n or read_hold_n already exists"
}
set hold [odb::dbInst_create $block $hold_master read_hold_gate]
[$hold findITerm A] connect $scan_mode_n
[$hold findITerm B] connect $tap_reset
[$hold findITerm Y] connect $hold_net
puts $summary "read_hold_n: [$scan_mode getName] inverted, ORed with [$tap_reset getName]"

# Put an AND gate between each read-data pin of each macro and its loads. The loads keep
# their net, now driven by the gate, and the macro pin gets a new net.
set gates 0
set macro_names {}
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set macro [$inst getName]
    set wrapper [string range $macro 0 [expr {[string last . $macro] - 1}]]
    lappend macro_names $macro
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^rd_out\[([0-9]+)\]$} $pin -> bit]} continue
        set loads [$iterm getNet]
        if {$loads eq "NULL"} {
            error "$macro/$pin has no net"
        }
        # Escape the brackets, as the netlist's own names are
        set read_net [odb::dbNet_create $block "$wrapper.macro_rdata\\\[$bit\\\]"]
        set gate [odb::dbInst_create $block $gate_master "$wrapper.read_gate\\\[$bit\\\]"]
        $iterm disconnect
        $iterm connect $read_net
        [$gate findITerm A] connect $read_net
        [$gate findITerm B] connect $hold_net
        [$gate findITerm Y] connect $loads

        # Start the gate just outside the pin's macro edge, legalized below
        set pin_box [$iterm getBBox]
        set y [$pin_box yMin]
        if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
            set x [expr {[$box xMin] - $clearance - $gate_width}]
        } else {
            set x [expr {[$box xMax] + $clearance}]
        }
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        incr gates
    }
}
puts $summary "read-data gates: $gates on [llength $macro_names] macros ([join [lsort $macro_names] " "])"

# Place the inverter and the hold gate beside the scan_mode branch's driver, which lies near
# the tap_trst_n input buffer at the south edge. In run x-bounding-1 the inverter sat at the
# gates' centroid, and the long scan_mode branch to it reached 325 ps of slew at SS.
foreach iterm [$scan_mode getITerms] {
    if {[$iterm isOutputSignal]} {
        lassign [center [[$iterm getInst] getBBox]] x y
    }
}
place_at $invert $x $y
place_at $hold [expr {$x + [$invert_master getWidth]}] $y
set source [list $x $y]

# Fan the hold out to the gates
set items [load_items $hold_net]
set buffers [build_fanout_tree $hold_net [[ord::get_db] findMaster $::env(XB_LEAF_CELL)] \
    [[ord::get_db] findMaster $::env(XB_BRANCH_CELL)] $::env(XB_LEAF_LOADS) $::env(XB_BRANCH_LOADS)]

# Drive the tree's top through a chain of repeaters from the hold gate, the last one at the
# top buffers' centroid, so that no stage drives the whole run from the south edge to the
# macro row
set top [load_items $hold_net]
lassign [centroid $top] top_x top_y
set repeaters $::env(XB_REPEATERS)
set input $hold_net
for {set index 1} {$index <= $repeaters} {incr index} {
    set output [odb::dbNet_create $block read_hold_n_$index]
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $::env(XB_REPEATER_CELL)] \
        read_hold_repeater_$index]
    [$repeater findITerm A] connect $input
    [$repeater findITerm Y] connect $output
    set fraction [expr {double($index) / $repeaters}]
    place_at $repeater [expr {[lindex $source 0] + $fraction * ($top_x - [lindex $source 0])}] \
        [expr {[lindex $source 1] + $fraction * ($top_y - [lindex $source 1])}]
    set input $output
}
foreach item $top {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $input
}
puts $summary "read_hold_n: $buffers tree buffers to [llength $items] gates, behind $repeaters repeaters"
flush $summary

# Legalize the new cells alone; every start cell keeps its place
proc legalize_new {block cells_name} {
    upvar $cells_name cells
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists cells($name)]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus [lindex $cells([$inst getName]) 1]
    }
    check_placement -verbose
}
legalize_new $block cells

# Report how far legalization took each gate from its macro pin
set farthest 0
foreach inst [$block getInsts] {
    if {![string match *.read_gate* [$inst getName]]} continue
    set pin [lindex [[[$inst findITerm A] getNet] getITerms] 0]
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin $iterm
        }
    }
    lassign [center [$pin getBBox]] pin_x pin_y
    lassign [center [$inst getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance > $farthest} {
        set farthest $distance
        set farthest_gate [$inst getName]
    }
}
puts $summary [format "gates placed and legalized, farthest %.1f um from its pin (%s)" \
    [expr {double($farthest) / $dbu}] $farthest_gate]
write_stage_summary $summary xb-gates
flush $summary

# Repair setup by Vt swaps alone, which keep every cell's place and pins, where the gates
# have taken the mission paths under the margin
if {[sta::worst_slack -max -corner slow] < $::env(XB_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(XB_SETUP_MARGIN) -sequence vt_swap -verbose
    puts $summary [format "after Vt swaps: slow setup WNS %.1f ps" [sta::worst_slack -max -corner slow]]
} else {
    puts $summary [format "setup above %s ps: no repair" $::env(XB_SETUP_MARGIN)]
}

# Take the wires off every changed net, for the router
set names [eco_changed_nets $block $eco]
foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set record [open $eco/changed_nets.txt w]
puts $record [join $names \n]
close $record
puts $summary "nets to route [llength $names]"
close $summary
write_db $eco/repaired.odb
