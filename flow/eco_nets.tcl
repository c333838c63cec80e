# The routed layout's cells and nets, recorded before the ECO changes them, and the nets that
# the ECO has changed since: every net on a cell that was added, resized or moved, and every
# net whose pins differ. A pin swap (repair_timing -setup) leaves the cell's master and place
# as they were and moves a net to another pin: route-4's ECO missed ten such nets, which kept
# their wires to the old pins and stayed open (sign-off lvs and routing).

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc record_layout {block cells_file nets_file} {
    set record [open $cells_file w]
    foreach inst [$block getInsts] {
        puts $record [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    }
    close $record
    set record [open $nets_file w]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        puts $record [list [$net getName] [net_pins $net]]
    }
    close $record
}

proc eco_changed_nets {block eco} {
    set record [open $eco/route_cells.txt]
    while {[gets $record line] >= 0} {
        lassign $line name master location
        set cells($name) [list $master $location]
    }
    close $record
    set record [open $eco/route_nets.txt]
    while {[gets $record line] >= 0} {
        lassign $line name pins
        set nets($name) $pins
    }
    close $record
    set names {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists cells($name)] && [lindex $cells($name) 0] eq [[$inst getMaster] getName]
            && [lindex $cells($name) 1] eq [$inst getLocation]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set names [$net getName] 1
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![info exists nets($name)] || $nets($name) ne [net_pins $net]} {
            dict set names $name 1
        }
    }
    return [lsort [dict keys $names]]
}
