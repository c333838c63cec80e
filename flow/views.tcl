# Hand-off views of one corner
set lib_dir $::env(LIB_DIR)
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set views $::env(BUILD)/handoff
if {[info exists ::env(VIEWS_DIR)]} {
    set views $::env(VIEWS_DIR)
}
file mkdir $views
set_thread_count $::env(THREADS)

# Read the kit and the final layout with this corner's Liberty alone, since a session with
# both corners gives the fast view the slow clock-to-output
foreach vt [concat $::env(VT_LIST) $::env(CLOCK_VT)] {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach file [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib*] {
            read_liberty $file
        }
    }
}
foreach macro $::env(MACROS) {
    read_liberty $lib_dir/$macro.lib
}
read_db $::env(BUILD)/final/$::env(DESIGN).odb
read_spef $::env(BUILD)/final/$::env(DESIGN)_$corner.spef

# Time the mission mode without port drivers or loads, which the SoC's own replace
set ::clock_tree_built 1
read_sdc constraints/views.sdc

# Write the timing view, and the abstract once
write_timing_model -library_name nlm_$tag $views/nlm_$tag.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/nlm.lef
}
