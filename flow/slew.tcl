# Slew violations

# Pins over a slew limit at the slow corner, from the checker's report
proc slew_pins {limit file} {
    set_max_transition $limit [current_design]
    report_check_types -max_slew -violators -corner slow > $file
    set pins {}
    set record [open $file]
    foreach line [split [read $record] \n] {
        if {[string match "*VIOLATED*" $line]} {
            lappend pins [lindex $line 0]
        }
    }
    close $record
    return $pins
}

# Names of the cells that drive the nets of those pins
proc slew_drivers {block pins} {
    set drivers [dict create]
    foreach pin $pins {
        # The report prints names without the database's escapes
        set cut [string last / $pin]
        set name [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$cut - 1}]]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set drivers [[$iterm getInst] getName] 1
            }
        }
    }
    return [dict keys $drivers]
}
