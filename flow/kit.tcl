# Kit views and corners
set platform $::env(PLATFORM_DIR)
set lib_dir $::env(LIB_DIR)
set_thread_count $::env(THREADS)

# Read the technology, cell and macro abstracts
read_lef $::env(TECH_LEF)
foreach vt [concat $::env(VT_LIST) $::env(CLOCK_VT)] {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}

# Read SS Liberty for the slow corner and FF for the fast one
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt [concat $::env(VT_LIST) $::env(CLOCK_VT)] {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }

    # The macros have only a typical view, so it serves both corners
    foreach macro $::env(MACROS) {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}
