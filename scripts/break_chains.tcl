# Broken scan chains for the check's own test
read_db $::env(CHAINS_ODB)
set block [ord::get_db_block]
set chains_per_group $::env(CHAINS_PER_GROUP)

# Find the flop whose SI a net feeds, directly or through the scan_in port buffer
proc scan_load {net} {
    for {set depth 0} {$depth < 4} {incr depth} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $inst
            }
            lappend loads $inst
        }
        if {[llength $loads] != 1} break
        set net [[[lindex $loads 0] findITerm Y] getNet]
    }
    error "no scan flop behind [$net getName]"
}

# List the first flops of a chain
proc chain_head {chain count} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    for {set position 0} {$position < $count} {incr position} {
        set inst [scan_load $net]
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    return $flops
}

proc reconnect {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# Move the second and third flops of chain 0 behind the first flop of the first chain of
# group 1, which leaves the chains three flops or more apart
set source_chain 0
set target_chain $chains_per_group
lassign [chain_head $source_chain 4] first second third fourth
lassign [chain_head $target_chain 2] target_first target_second
set after_first [[$second findITerm SI] getNet]
set after_third [[$fourth findITerm SI] getNet]
set after_target [[$target_second findITerm SI] getNet]
reconnect [$fourth findITerm SI] $after_first
reconnect [$second findITerm SI] $after_target
reconnect [$target_second findITerm SI] $after_third
puts "Moved [$second getName] and [$third getName] from chain $source_chain to chain $target_chain"

# Swap the ports of the first chains of groups 2 and 3
set chain_a [expr {2 * $chains_per_group}]
set chain_b [expr {3 * $chains_per_group}]
foreach port {scan_in scan_out} {
    set bterm_a [$block findBTerm "$port\[$chain_a\]"]
    set bterm_b [$block findBTerm "$port\[$chain_b\]"]
    set net_a [$bterm_a getNet]
    set net_b [$bterm_b getNet]
    $bterm_a disconnect
    $bterm_b disconnect
    $bterm_a connect $net_b
    $bterm_b connect $net_a
}
puts "Swapped the ports of chains $chain_a and $chain_b"

write_db $::env(BROKEN_ODB)
