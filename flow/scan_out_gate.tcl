# Scan outputs held low outside scan mode. The chains end on data registers without reset, so
# their outputs were unknown after reset on the final netlist (route-4's four-state reset
# simulation), where the RTL drives them low. Each scan_out port's driving buffer gives way to
# an AND2 of the chain's last output and scan_mode, in the buffer's place; the detailed
# placement that follows legalizes it. Returns the number of gates.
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
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        odb::dbInst_destroy $driver
        [$gate findITerm A] connect $data
        [$gate findITerm B] connect $mode_driven
        [$gate findITerm Y] connect $net
        incr gated
    }
    return $gated
}
