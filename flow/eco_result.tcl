# MBIST result ECO on the routed layout
#
# Applies the patch that flow/eco_patch.py wrote from the resynthesised netlist to the
# touch-up database named by ECO_BASE: renames the registers that the new RTL keeps under
# new names, rewires the patched registers to copies of their new fan-in cones, removes the
# logic left without loads, stitches new core flops into the scan chains after the flops that
# ECO_SCAN_AFTER names and legalizes the new cells alone. flow/eco_route.sh then routes the changed nets.
source flow/kit.tcl
set build $::env(BUILD)
set eco $build/eco
set reports $build/reports
file mkdir $eco $reports
read_db $::env(ECO_BASE)
source flow/setup.tcl
set db [ord::get_db]
set block [ord::get_db_block]

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "no instance $name in the database"
    }
    return $inst
}

# rename the registers that the new RTL keeps under another name
set renamed {}
foreach pair $::env(ECO_RENAME) {
    lassign [split $pair =] new old
    set inst [find_inst $old]
    $inst rename [db_name $new]
    lappend renamed $new
    puts "renamed $old to $new"
}

# record the routed layout for the changed-net list, with the new names, so that a renamed
# register's unchanged nets keep their wires
source flow/eco_nets.tcl
record_layout $block $eco/route_cells.txt $eco/route_nets.txt

# patch commands
set kept_clock {}
set scan_new {}
set detached {}
set created {}
set net_count 0

proc new_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

# the database net of a reference: new NET, reg INST PIN, ref INST PIN or port NAME
proc resolve {kind args} {
    switch $kind {
        new {
            return [new_net [lindex $args 0]]
        }
        reg - ref {
            lassign $args name pin
            set iterm [[find_inst $name] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                if {$kind eq "ref"} {
                    error "reference pin $name/$pin has no net"
                }
                set net [new_net "eco_result_q_[incr ::net_count]"]
                $iterm connect $net
            }
            return $net
        }
        port {
            set net [[$::block findBTerm [db_name [lindex $args 0]]] getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                set net [[[lindex $loads 0] getInst] findITerm Y]
                set net [$net getNet]
            }
            return $net
        }
    }
    error "unknown reference $kind"
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {$old eq $net} return
        lappend ::detached [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
}

proc eco_register {name master} {
    set inst [$::block findInst [db_name $name]]
    if {$inst ne "NULL"} {
        lappend ::kept_clock $name
        return
    }
    # a new core flop is the scan twin of the synthesised one and joins the chain
    if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.+)$} $master -> size vt]} {
        set master SDFHx${size}_ASAP7_75t_$vt
        lappend ::scan_new $name
    }
    set inst [odb::dbInst_create $::block [$::db findMaster $master] [db_name $name]]
    lappend ::created $inst
}

# A register that keeps its name keeps its clock and asynchronous pins, and a renamed one
# keeps its clock: the change must not move a register to another clock or reset.
proc eco_register_pin {name pin kind args} {
    if {$name in $::kept_clock && ($pin eq "CLK" || ($pin in {RESETN SETN} && $name ni $::renamed))} return
    connect [find_inst $name] $pin [resolve $kind {*}$args]
}

proc eco_cell {name master origin} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        error "no master $master"
    }
    lappend ::created [odb::dbInst_create $::block $cell $name]
}

proc eco_pin {name pin kind args} {
    connect [$::block findInst $name] $pin [resolve $kind {*}$args]
}

source $eco/patch.tcl
puts "patch: [llength $created] cells created, [llength $renamed] registers renamed, [llength $scan_new] new scan flops"

# Stitch each new scan flop into a chain after the flop that ECO_SCAN_AFTER names for it, in
# the order of the patch. One flop a chain keeps the chains within one flop of each other.
if {[llength $scan_new] != [llength $::env(ECO_SCAN_AFTER)]} {
    error "[llength $scan_new] new scan flops, [llength $::env(ECO_SCAN_AFTER)] places in the chains"
}
foreach name $scan_new anchor $::env(ECO_SCAN_AFTER) {
    set after [find_inst $anchor]
    set chain_net [[$after findITerm QN] getNet]
    set next {}
    foreach iterm [$chain_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend next $iterm
        }
    }
    if {[llength $next] != 1} {
        error "$anchor feeds [llength $next] scan inputs, not one"
    }
    set next [lindex $next 0]
    set inst [find_inst $name]
    [$inst findITerm SE] connect [[$after findITerm SE] getNet]
    [$inst findITerm SI] connect $chain_net
    $next disconnect
    $next connect [resolve reg $name QN]
    puts "scan: $name after $anchor, ahead of [[$next getInst] getName]"
}

# Remove the logic that no longer has a load, working back from the detached nets
proc has_load {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}
set removed 0
set queue [lsort -unique $detached]
while {[llength $queue]} {
    set name [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL" || [has_load $net]} continue
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [string match spare_* [$inst getName]]} continue
        set dead 1
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [has_load [$term getNet]]} {
                set dead 0
            }
        }
        if {!$dead} continue
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                lappend inputs [[$term getNet] getName]
            }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
    lappend queue {*}$inputs
}
puts "sweep: $removed cells removed"

# Every input of a new or patched cell must have a driver
set undriven 0
foreach inst $created {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            if {[$iterm isInputSignal]} {
                puts "ERROR [$inst getName]/[[$iterm getMTerm] getName] is open"
                incr undriven
            }
            continue
        }
        set driven [llength [$net getBTerms]]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                incr driven
            }
        }
        if {!$driven} {
            puts "ERROR net [$net getName] on [$inst getName] has no driver"
            incr undriven
        }
    }
}
if {$undriven} {
    error "$undriven open or undriven pins after the patch"
}

# Place each new cell at the mean of the pins that it connects to, leaving out clock, reset
# and scan enable nets, and legalize the new cells alone
proc pin_mean {inst placed} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 16} continue
        foreach term [$net getITerms] {
            set other [$term getInst]
            if {$other eq $inst || ![dict exists $placed $other]} continue
            lassign [$other getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set placed [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        dict set placed $inst 1
    }
}
set waiting $created
for {set pass 0} {$pass < 8 && [llength $waiting]} {incr pass} {
    set still {}
    foreach inst $waiting {
        set location [pin_mean $inst $placed]
        if {$location eq ""} {
            lappend still $inst
            continue
        }
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        dict set placed $inst 1
    }
    set waiting $still
}
if {[llength $waiting]} {
    error "[llength $waiting] new cells have no placed neighbour"
}
global_connect
set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $created && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set farthest 0
foreach inst $created {
    set location [pin_mean $inst $placed]
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])) / 1000.0}]
    if {$distance > $farthest} {
        set farthest $distance
        set far_name [$inst getName]
    }
}

# Nets to route again: those on a new or moved cell and those whose pins changed
set names [eco_changed_nets $block $eco]
set record [open $eco/changed_nets.txt w]
puts $record [join $names \n]
close $record
foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set summary [open $reports/eco_summary.rpt w]
puts $summary "MBIST result ECO on $::env(ECO_BASE)"
puts $summary "registers renamed: [join $::env(ECO_RENAME) {, }]"
puts $summary "cells created [llength $created], removed $removed; new scan flops [join $scan_new {, }]"
puts $summary [format "new cells placed and legalized, farthest %.1f um from its pins' mean (%s)" $farthest $far_name]
puts $summary "nets to route again [llength $names]"
close $summary
write_db $eco/repaired.odb
puts [read [open $reports/eco_summary.rpt]]
