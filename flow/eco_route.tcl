# Routing of the nets that the ECO changed, on the routed layout. The other nets keep their
# wires. When the router stops on a pin without access point (DRT-1231) or on a net that it
# finds broken (DRT-0206), flow/eco_route.sh names the pin in access_pins.txt or the net in
# broken_nets.txt and runs this session again, which then takes that net's wires away as well.
source flow/kit.tcl
set build $::env(BUILD)
set reports $build/reports
set eco $build/eco
read_db $eco/repaired.odb
source flow/setup.tcl
set block [ord::get_db_block]

set names {}
set record [open $eco/changed_nets.txt]
foreach name [split [string trim [read $record]] \n] {
    if {$name ne ""} {
        lappend names $name
    }
}
close $record
set pins {}
if {[file exists $eco/access_pins.txt]} {
    set record [open $eco/access_pins.txt]
    foreach pin [split [string trim [read $record]] \n] {
        if {$pin eq ""} continue
        # the router prints the name as the database holds it, brackets escaped
        set cut [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ ""} [string range $pin 0 [expr {$cut - 1}]]]]
        }
        if {$inst eq "NULL"} {
            error "access pin $pin: no such instance"
        }
        set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "access pin $pin: no such pin or net"
        }
        lappend pins $pin
        lappend names [[$iterm getNet] getName]
    }
    close $record
}
# nets that the router found broken after a pass (DRT-0206), named by the Makefile likewise
if {[file exists $eco/broken_nets.txt]} {
    set record [open $eco/broken_nets.txt]
    foreach name [split [string trim [read $record]] \n] {
        if {$name ne ""} {
            lappend names $name
            lappend pins $name
        }
    }
    close $record
}

# Take the wires off the kept nets that end on one of their own pins at a global-routing
# cell edge, away from a via. The detailed router cuts wires at its workers' edges, which
# lie on these cell edges, and a later worker that holds such an end but none of the pin's
# access points stops on DRT-1231.
set grid [$block getGCellGrid]
set edge_x [dict create]
set edge_y [dict create]
foreach x [$grid getGridX] {
    dict set edge_x $x 1
}
foreach y [$grid getGridY] {
    dict set edge_y $y 1
}
set routed [dict create]
foreach name $names {
    dict set routed $name 1
}
set edge_nets {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || [dict exists $routed [$net getName]]} {
        continue
    }

    # collect the wire's points on cell edges and the points of its vias
    set ends {}
    set vias [dict create]
    set point {}
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            lassign $point x y
            if {[dict exists $edge_x $x] || [dict exists $edge_y $y]} {
                lappend ends [[$decoder getLayer] getName] $x $y
            }
        } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
            dict set vias $point 1
        }
    }

    # keep the points that lie on a pin of the net
    set hit 0
    foreach {layer x y} $ends {
        if {[dict exists $vias [list $x $y]]} continue
        foreach iterm [$net getITerms] {
            foreach shape [$iterm getGeometries] {
                lassign $shape pin_layer rect
                if {[$pin_layer getName] eq $layer && [$rect xMin] <= $x && $x <= [$rect xMax]
                    && [$rect yMin] <= $y && $y <= [$rect yMax]} {
                    set hit 1
                }
            }
        }
    }
    if {$hit} {
        lappend edge_nets [$net getName]
        lappend names [$net getName]
    }
}
set names [lsort -unique $names]
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "changed net $name is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set summary [open $reports/eco_summary.rpt a]
puts $summary "routing [llength $names] nets, [llength $pins] of them for pins without access point or broken,\
    [llength $edge_nets] ending on a pin at a cell edge"
flush $summary

if {[llength $names]} {
    # global_route routes only the nets without wires
    set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) 0.25
    global_route -congestion_iterations 100 -congestion_report_file $reports/eco_congestion.rpt -verbose
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
} else {
    set violations 0
}
write_db $eco/$::env(DESIGN).odb
puts $summary "router violations $violations"
close $summary
puts [read [open $reports/eco_summary.rpt]]
