# Shift-mode exception check

# The shift SDC removes the hold checks of the scan flops' D pins, the clock gates' enables
# and the macros' inputs. This proves by constant propagation from the SDC's case analysis
# that none of them is sampled in shift: every scan flop's SE and every clock gate's SE is 1,
# and every macro's chip enable is 0.
set odb $::env(EXCEPTIONS_ODB)
set sdc $::env(EXCEPTIONS_SDC)
foreach file [list $odb $sdc] {
    if {![file exists $file]} {
        puts "FAIL shift_exceptions: $file is missing"
        exit 1
    }
}

# Load the layout and the slow corner
puts "Reading $odb and $sdc"
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] 0]
    }
}
foreach macro $::env(MACROS) {
    read_liberty $lib_dir/$macro.lib
}
read_db $odb
read_sdc $sdc

# Read each pin's constant and count the pins that miss the value they need
set failures 0
proc expect {label pins value} {
    set wrong {}
    foreach pin $pins {
        if {[sta::pin_sim_logic_value $pin] ne $value} {
            lappend wrong [get_full_name $pin]
        }
    }
    if {![llength $pins]} {
        puts "FAIL $label: no pins found"
        incr ::failures
    } elseif {[llength $wrong]} {
        puts "FAIL $label: [llength $wrong] of [llength $pins] pins are not held at $value, such as [lrange $wrong 0 2]"
        incr ::failures
    } else {
        puts "PASS $label: all [llength $pins] pins held at $value"
    }
}
expect scan_flop_se [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == SE"] 1
expect clock_gate_se [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == SE"] 1
expect macro_ce [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == ce_in"] 0

if {$failures} {
    puts "shift_exceptions: FAIL ($failures)"
    exit 1
}
puts "shift_exceptions: PASS"
