# Fill, final database and views
source flow/kit.tcl
source flow/summary.tcl
set build $::env(BUILD)
set reports $build/reports
set final $build/final
file mkdir $final $reports
read_db $::env(FINAL_INPUT)
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/flow.sdc

# Rename each net that shares its name with a cell, since a Verilog netlist or a SPEF
# cannot hold both (the clock port buffers of the DFT stage and their nets)
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        puts "Net [$net getName] renamed [$net getName]_net"
        $net rename "[$net getName]_net"
    }
}

# Fill every free site of every row, then tie the new cells to the supplies. Decap cells
# take the wide gaps, which adds decoupling and keeps the fill count down. The clock Vt's
# fill is listed too, since the filler placer fills beside each cell with its own implant.
set fillers {}
foreach vt [concat $::env(VT_LIST) $::env(CLOCK_VT)] {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
check_placement -verbose
global_connect

# Write the database, netlist and DEF ahead of extraction, which drops the router's patches
write_db $final/$::env(DESIGN).odb
write_verilog -remove_cells [concat $fillers $::env(TAP_CELL)] $final/$::env(DESIGN).v
write_def $final/$::env(DESIGN).def

# Extract parasitics. The kit has one set of extraction rules, so both corners get the same
# SPEF, each read for its own corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {slow fast} {
    write_spef $final/$::env(DESIGN)_$corner.spef
}
file delete -force $::env(DESIGN).totCap
foreach corner {slow fast} {
    read_spef -corner $corner $final/$::env(DESIGN)_$corner.spef
}

# Report timing on the extracted layout
set summary [open $reports/final_summary.rpt w]
write_stage_summary $summary final
write_clock_summary $summary $::env(SCAN_GROUPS)
foreach {stage file} [list ECO $reports/eco_summary.rpt touch-up $build/touchup/reports/eco_summary.rpt] {
    set eco_summary [open $file]
    puts $summary "$stage: [lsearch -inline [split [read $eco_summary] "\n"] "router violations*"]"
    close $eco_summary
}
close $summary
puts [read [open $reports/final_summary.rpt]]
report_checks -corner slow -path_delay max -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/final_setup_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
