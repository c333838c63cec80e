# Mission-mode setup paths in capture-mode repair

# Write the nets of every mission-mode setup path at the slow corner that has less than the
# given slack, one per endpoint, for the capture-mode sessions
proc write_critical_nets {file slack_max} {
    set nets [dict create]
    set paths [find_timing_paths -path_delay max -corner slow -slack_max $slack_max -group_path_count 100000 \
        -endpoint_path_count 1]
    # A path's points include its clock source, which has no pin or net
    foreach path $paths {
        if {[catch {get_property $path points} points]} continue
        foreach point $points {
            if {[catch {get_full_name [get_nets -of_objects [get_property $point pin]]} name] || $name eq ""} continue
            dict set nets $name 1
        }
    }
    set record [open $file w]
    puts $record [join [lsort [dict keys $nets]] \n]
    close $record
    puts "[dict size $nets] nets on [llength $paths] mission setup paths under $slack_max ps"
}

# Capture mode's scan clocks run at 4 ns, so its hold repair sees some 3 ns of setup slack on
# every register path and may spend mission mode's. In release 1.3 it put two hold buffers
# in the route stage and one in the touch-up, 87 ps in all, on the D net of the worst mission
# setup path. The nets of the tight mission paths are kept from buffering while capture mode
# repairs hold; returns them for release_nets.
proc protect_nets {file} {
    set names {}
    set record [open $file]
    foreach name [split [string trim [read $record]] \n] {
        if {$name ne "" && [llength [get_nets -quiet $name]]} {
            lappend names $name
        }
    }
    close $record
    if {[llength $names]} {
        set_dont_touch [get_nets $names]
    }
    puts "[llength $names] nets of tight mission setup paths kept from capture-mode repair"
    return $names
}

proc release_nets {names} {
    if {[llength $names]} {
        unset_dont_touch [get_nets $names]
    }
}
