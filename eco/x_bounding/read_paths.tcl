# SRAM read-path timing
source flow/kit.tcl
read_db $::env(READ_ODB)
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(READ_SDC)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(READ_SPEF_[string toupper $corner])
}
set block [ord::get_db_block]
set mode $::env(READ_MODE)
fconfigure stdout -buffering line

# Report the worst setup slack (SS) and hold slack (FF) of the paths through each macro's
# read data, from the pins' own slacks
proc worst {pins property} {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack ne "INF" && ($worst eq "" || $slack < [lindex $worst 0])} {
            set worst [list $slack [get_full_name $pin]]
        }
    }
    if {$worst eq ""} {
        return {none -}
    }
    return [list [format %.1f [lindex $worst 0]] [lindex $worst 1]]
}

puts "read paths, $mode mode, $::env(READ_ODB)"
sta::worst_slack -max -corner slow
set worst_setup 1e9
set worst_hold 1e9
set macros {}
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        lappend macros [$inst getName]
    }
}
foreach name [lsort $macros] {
    set pins [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/rd_out*"]
    set loads 0
    foreach pin $pins {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL"} {
            incr loads [expr {[llength [$net getITerms]] - 1}]
        }
    }
    set setup [worst $pins slack_max]
    set hold [worst $pins slack_min]
    puts [format "%-10s %3d read bits %4d loads  setup SS %8s ps at %-50s hold FF %8s ps at %s" $name \
        [llength $pins] $loads [lindex $setup 0] [lindex $setup 1] [lindex $hold 0] [lindex $hold 1]]
    if {[lindex $setup 0] ne "none" && [lindex $setup 0] < $worst_setup} {
        set worst_setup [lindex $setup 0]
        set worst_setup_pin [lindex $setup 1]
    }
    if {[lindex $hold 0] ne "none" && [lindex $hold 0] < $worst_hold} {
        set worst_hold [lindex $hold 0]
    }
}
puts "worst read path: setup SS $worst_setup ps, hold FF $worst_hold ps"
if {[info exists worst_setup_pin]} {
    report_checks -through [get_pins $worst_setup_pin] -path_delay max -corner slow -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1
}

# Report the clock-gate enables of the registers that sample read data, which a bounding by
# load enables would gate instead
if {$mode eq "func"} {
    set gates [get_cells -quiet -filter "ref_name =~ ICG*" {*collar.word_gate* *window.bank*gate* *return_gate*}]
    set worst_enable ""
    set enable_nets {}
    foreach gate $gates {
        set pin [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
        lappend enable_nets [get_full_name [get_nets -of_objects $pin]]
        set slack [get_property $pin slack_max]
        if {$worst_enable eq "" || $slack < [lindex $worst_enable 0]} {
            set worst_enable [list $slack [get_full_name $pin]]
        }
    }
    puts [format "clock gates of read-data registers: %d on %d enable nets, worst enable setup SS %.1f ps at %s" \
        [llength $gates] [llength [lsort -unique $enable_nets]] {*}$worst_enable]
    set worst_readback ""
    foreach pin [get_pins weight.readback_data*_reg/D] {
        set slack [get_property $pin slack_max]
        if {$worst_readback eq "" || $slack < $worst_readback} {
            set worst_readback $slack
        }
    }
    puts [format "weight.readback_data, no enable: worst D setup SS %.1f ps" $worst_readback]
}
