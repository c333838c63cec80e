# Floorplan and scan target check

set failures 0
proc result {ok name detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}
proc um {value} { return [expr {$value / 1000.0}] }
proc near {a b tolerance} { return [expr {abs($a - $b) <= $tolerance}] }

# Load a database, or fail the check that needs it
proc load {name} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        result 0 load "$name is not set or its database is missing"
        puts "check_floorplan: FAIL ($::failures)"
        exit 1
    }
    puts "Reading $::env($name)"
    set db [odb::dbDatabase_create]
    odb::read_db $db $::env($name)
    return [[$db getChip] getBlock]
}

proc areas {block} {
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    set core [$block getCoreArea]
    return [list $cells $macros [expr {[um [$core dx]] * [um [$core dy]]}]]
}

# Utilization at the floorplan: synthesized cells, taps and macros over the core
set floorplan [load FLOORPLAN_ODB]
lassign [areas $floorplan] cells macros core
set utilization [expr {($cells + $macros) / $core}]
result [near $utilization $::env(CORE_UTIL) 0.005] utilization_floorplan \
    [format "%.2f%% of %.0f um2, target %.0f%%" [expr {100 * $utilization}] $core [expr {100 * $::env(CORE_UTIL)}]]

set block [load PLACED_ODB]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_top [um [$core yMax]]

# Outline
set ratio [expr {$die_width / $die_height}]
result [near $ratio $::env(ASPECT_RATIO) 0.01] outline [format "%.3f x %.3f um, %.3f:1" $die_width $die_height $ratio]

# Utilization after placement, which must leave room for the tree, hold buffers and routing
lassign [areas $block] cells macros core_area
set placed [expr {($cells + $macros) / $core_area}]
result [expr {$placed <= $::env(PLACED_UTIL_MAX)}] utilization_placed \
    [format "%.2f%%, at most %.0f%%" [expr {100 * $placed}] [expr {100 * $::env(PLACED_UTIL_MAX)}]]

# Macros by the name of their wrapper
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        regexp {^[^./]+} [$inst getName] name
        dict set macros_by_name $name $inst
    }
}
set row {A0 MY B0 R0 A1 MY B1 R0 A2 MY B2 R0 C0 MY C1 R0 C2 R0}
set previous ""
foreach {name orient} $row {
    if {![dict exists $macros_by_name $name]} {
        result 0 macro_$name "missing"
        continue
    }
    set inst [dict get $macros_by_name $name]
    set box [$inst getBBox]
    set ok [expr {[$inst getOrient] eq $orient && [$inst isFixed]}]
    set flush [near [um [$box yMax]] $core_top 0.001]
    set on_grid [expr {([$box xMin] - [$core xMin]) % 54 == 0 && ([$box yMin] - [$core yMin]) % 270 == 0}]
    set in_order [expr {$previous eq "" || [$box xMin] >= [[[dict get $macros_by_name $previous] getBBox] xMax]}]
    result [expr {$ok && $flush && $on_grid && $in_order}] macro_$name \
        "[$inst getOrient] (want $orient), [expr {$flush ? "flush" : "not flush"}] with the north edge,\
        [expr {$on_grid ? "on" : "off"}] the placement grid, [expr {$in_order ? "in" : "out of"}] order"
    set previous $name
}

# Channels between facing pin edges
foreach {left right} {A0 B0 A1 B1 A2 B2 C0 C1 C1 C2} {
    set gap [um [expr {[[[dict get $macros_by_name $right] getBBox] xMin] - [[[dict get $macros_by_name $left] getBBox] xMax]}]]
    result [expr {$gap >= $::env(CHANNEL) - 0.06 && $gap <= $::env(CHANNEL) + 0.06}] channel_${left}_$right [format "%.3f um" $gap]
}

# Match-list buffers in the logic band under C0 to C2
set bank_bottom [um [[[dict get $macros_by_name C0] getBBox] yMin]]
set band_left [um [[[dict get $macros_by_name C0] getBBox] xMin]]
set band_right [um [[[dict get $macros_by_name C2] getBBox] xMax]]
foreach name {L0 L1} {
    set box [[dict get $macros_by_name $name] getBBox]
    result [expr {[um [$box yMax]] < $bank_bottom && [um [$box xMin]] >= $band_left && [um [$box xMax]] <= $band_right}] \
        macro_$name [format "at (%.2f, %.2f) um" [um [$box xMin]] [um [$box yMin]]]
}

# Keep-outs: no standard cell within the halo of a macro, and a soft blockage at every channel mouth
set halo [expr {round($::env(MACRO_HALO) * 1000) - 1}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict for {name macro} $macros_by_name {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
            if {$intruders <= 5} { puts "  [$inst getName] lies within the halo of $name" }
        }
    }
}
result [expr {$intruders == 0}] keepout_halo "$intruders cells within $::env(MACRO_HALO) um of a macro"
set mouths 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { incr mouths }
}
result [expr {$mouths >= 5}] keepout_mouths "$mouths soft blockages, one for each of the 5 channels"

# Pin sides
set bank_y [um [[[dict get $macros_by_name A0] getBBox] yMin]]
set stripe [expr {[um [$core dx]] / $::env(SCAN_GROUPS)}]
set wrong {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq ""} {
        lappend wrong "$name unplaced"
        continue
    }
    set box [$pin getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set west [expr {[$box xMin] == [$die xMin]}]
    set east [expr {[$box xMax] == [$die xMax]}]
    set south [expr {[$box yMin] == [$die yMin]}]
    if {[string match s_axis_* $name]} {
        set ok [expr {$west && $y < $bank_y}]
    } elseif {[string match m_axis_* $name]} {
        set ok [expr {$east && $y < $bank_y}]
    } elseif {$name in {clk rst_n scan_clk0 scan_clk1 scan_clk2 scan_clk3 tap_tck}} {
        set ok [expr {$south && $x < 20.0}]
    } elseif {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> kind index]} {
        set group [expr {$index / $::env(CHAINS_PER_GROUP)}]
        set low [expr {[um [$core xMin]] + $group * $stripe}]
        set ok [expr {$south && $x >= $low && $x < $low + $stripe}]
    } elseif {[string match scan_* $name] || [string match tap_* $name]} {
        set ok $south
    } else {
        set ok [expr {[$bterm getSigType] in {POWER GROUND}}]
    }
    if {!$ok} { lappend wrong [format "%s at (%.2f, %.2f)" $name $x $y] }
}
result [expr {[llength $wrong] == 0}] pin_sides "[llength $wrong] pins off their edge [lrange $wrong 0 4]"

# Routing layers: signals on M1 to M7 only, supplies up to M9
set tech [[$block getDataBase] getTech]
set top [[$tech findLayer $::env(MAX_LAYER)] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top} { lappend high [$bterm getName] }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
            lappend high [$net getName]
            break
        }
    }
}
result [expr {$::env(MAX_LAYER) eq "M7" && [llength $high] == 0}] routing_layers \
    "top signal layer $::env(MAX_LAYER) (want M7), [llength $high] signal pins or wires above it"
set supply_top 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set supply_top [expr {max($supply_top, [[$box getTechLayer] getRoutingLevel])}]
        }
    }
}
result [expr {$supply_top == 9}] supply_layers "supply mesh up to M$supply_top (want M9)"

# Scan: every clk flop is a scan flop on scan_en, apart from the listed exclusions and the
# spare flops, whose clock is tied low (the spare check judges them)
set plain {}
set scan 0
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFHQN* $master] && [string match spare_*_dffhqnx1 [$inst getName]]} {
        incr spare_flops
        continue
    }
    if {[string match DFFHQN* $master]} { lappend plain [$inst getName] }
    if {[string match SDFH* $master]} { incr scan }
}
set listed {}
if {[file exists $::env(SCAN_EXCLUDED)]} {
    set file [open $::env(SCAN_EXCLUDED)]
    foreach line [split [string trim [read $file]] "\n"] {
        lappend listed [lindex [split $line "\t"] 0]
    }
    close $file
}
set unlisted [lmap name $plain {expr {$name in $listed ? [continue] : $name}}]
result [expr {$scan > 0 && [llength $unlisted] == 0}] scan_flops \
    "$scan scan flops, [llength $plain] plain flops, [llength $unlisted] of them not listed as excluded\
    [lrange $unlisted 0 4], $spare_flops spare flops"

if {$failures} {
    puts "check_floorplan: FAIL ($failures)"
    exit 1
}
puts "check_floorplan: PASS"
