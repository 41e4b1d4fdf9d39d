# Stage setup
source $::env(LEVEL_DIR)/settings.tcl
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count $::env(THREADS)
file mkdir $build/reports

# Read the Liberty of each corner
# The cell libraries carry timing groups on output pins, which OpenSTA skips with a warning each.
suppress_message STA 1212
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS"}]
define_corners {*}$corners
foreach corner $corners {
    foreach vt $vt_list {
        foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_${corner}_nldm_211120.lib.gz]] {
            read_liberty -corner $corner $lib
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach macro $macros {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
    foreach block $blocks {
        read_liberty -corner $corner build/$block/$::env(BLOCK_VIEWS)/${block}_$corner.lib
    }
}
set vt_tag [string map {SLVT SL LVT L RVT R} [lindex $vt_list 0]]

