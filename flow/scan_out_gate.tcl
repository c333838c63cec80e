# Scan outputs held low outside scan mode. The chains end on data registers without reset, so
# their outputs were unknown after reset on the final netlist (route-4's four-state reset
# simulation), where the RTL drives them low. Each scan_out port's buffer is now driven by an
# AND2 of the chain's last output and scan_mode, placed at the buffer, which stays at the port
# (sign-off's electrical check wants a buffer at every port: route-5a replaced it and failed
# port_buffers); the detailed placement that follows legalizes the gate, and
# scan_mode reaches the gates through a chain of buffers. Returns the number of gates.
proc gate_scan_outputs {block} {
    set db [ord::get_db]
    set and_master [$db findMaster AND2x2_ASAP7_75t_R]
    set mode_net [[$block findBTerm scan_mode] getNet]
    # the scan_mode input buffer's output
    set mode_driven ""
    foreach iterm [$mode_net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne "" && [string match BUF* [[$inst getMaster] getName]]} {
            set mode_driven [[$inst findITerm Y] getNet]
        }
    }
    if {$mode_driven eq ""} {
        error "scan_mode has no input buffer"
    }
    set gated 0
    set gates {}
    foreach bterm [$block getBTerms] {
        if {![string match {scan_out*} [$bterm getName]]} continue
        set net [$bterm getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            error "[$bterm getName] has no driving buffer"
        }
        set data [[$driver findITerm A] getNet]
        lassign [$driver getLocation] x y
        set gate [odb::dbInst_create $block $and_master scan_out_gate$gated]
        set gated_net [odb::dbNet_create $block scan_out_gated$gated]
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect $gated_net
        [$gate findITerm A] connect $data
        [$gate findITerm Y] connect $gated_net
        lappend gates [list $gate $x $y]
        incr gated
    }
    # scan_mode reaches the gates through a chain of buffers along the edge, one for each four
    # gates: a single net along the 190 um of scan ports had 386 ps of slew on the routed
    # layout (sign-off electrical, run route-5a) against 320
    set buffer_master [$db findMaster BUFx4f_ASAP7_75t_R]
    set previous $mode_driven
    set gates [lsort -integer -index 1 $gates]
    for {set first 0} {$first < [llength $gates]} {incr first 4} {
        set group [lrange $gates $first [expr {$first + 3}]]
        set sum_x 0
        foreach entry $group {
            incr sum_x [lindex $entry 1]
        }
        set index [expr {$first / 4}]
        set buffer [odb::dbInst_create $block $buffer_master scan_mode_buffer$index]
        set chain_net [odb::dbNet_create $block scan_mode_chain$index]
        $buffer setLocation [expr {$sum_x / [llength $group]}] [lindex [lindex $group 0] 2]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $chain_net
        foreach entry $group {
            [[lindex $entry 0] findITerm B] connect $chain_net
        }
        set previous $chain_net
    }
    return $gated
}
