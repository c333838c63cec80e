# Scan flop swap
set_thread_count $::env(THREADS)
set build $::env(BUILD)
file mkdir $build/scan

# Read the database alone, which holds the abstracts. The stage times nothing, so it skips
# the kit's Liberty views, about 16 s to read.
read_db $build/pdn/$::env(DESIGN).odb

set block [ord::get_db_block]
set db [ord::get_db]

# Follow a net back through clock gates and single-input cells to the port that drives it
proc source_port {net} {
    for {set depth 0} {$depth < 20} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set next ""
        foreach iterm [$driver getITerms] {
            set name [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && $name in {CLK A}} {
                set next [$iterm getNet]
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}

# Flops whose D input a net reaches through single-input cells
proc flops_fed_by {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match DFF* $master] && [[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
                continue
            }
            set inputs 0
            set outputs {}
            foreach term [$inst getITerms] {
                if {[$term isInputSignal]} {
                    incr inputs
                } elseif {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                    lappend outputs [$term getNet]
                }
            }
            if {$inputs == 1} {
                lappend nets {*}$outputs
            }
        }
    }
    return $found
}

# Keep the reset synchronizer stages out of scan: the flops fed from rst_n and the two behind them
set reset_stages {}
set front [flops_fed_by [[$block findBTerm rst_n] getNet]]
for {set stage 0} {$stage < 3 && [llength $front]} {incr stage} {
    lappend reset_stages {*}$front
    set next {}
    foreach inst $front {
        lappend next {*}[flops_fed_by [[$inst findITerm QN] getNet]]
    }
    set front $next
}

# Swap every other core flop on clk for its scan twin of the same size and Vt
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
set excluded [open $build/scan/excluded.txt w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.+)$} $master -> size vt]} continue
    set name [$inst getName]
    set clock [source_port [[$inst findITerm CLK] getNet]]
    if {$clock ne "clk"} {
        puts $excluded "$name\tclocked by $clock"
        continue
    }
    if {$inst in $reset_stages} {
        puts $excluded "$name\treset synchronizer stage"
        continue
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set scan [odb::dbInst_create $block $twin $name]
    foreach pin {D CLK QN} {
        [$scan findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan findITerm SE] connect $scan_en

    # Tie SI to the flop's own D net until the chains are stitched, which keeps the
    # function whatever scan_en does and adds no wire to the placement
    [$scan findITerm SI] connect [dict get $nets D]
    incr swapped
}
close $excluded
puts "Swapped $swapped flops; kept [llength $reset_stages] reset synchronizer stages and the TAP flops out of scan"

write_db $build/scan/$::env(DESIGN).odb
