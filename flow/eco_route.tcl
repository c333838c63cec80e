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
puts $summary "routing [llength $names] nets, [llength $pins] of them for pins without access point or broken"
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
