# Block views
source flow/scripts/setup.tcl
set corner [lindex $corners 0]
set view_dir $build/$::env(VIEW_DIR)
file mkdir $view_dir

# Read the placed database, or the final one with its clock tree and extracted wires
if {$::env(VIEW_DIR) eq "views"} {
    read_db $build/6_final.odb
    set ::clock_tree_built 1
} else {
    read_db $build/3_5_place_dp.odb
}

# Read the constraints without their port drivers
# A timing model counts a port's driving cell into every arc from that port, which would hide
# about 25 ps of hold from the top, so set_driving_cell does nothing while the SDC is read.
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
source flow/scripts/constrain.tcl
rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell

# Load the wires
if {$::env(VIEW_DIR) eq "views"} {
    read_spef $build/6_final.spef
} else {
    estimate_parasitics -placement
}

# Write the timing view of this session's one corner
# Each corner has a session of its own, since with several loaded the fast view takes the slow
# clock-to-output delays and would hide hold misses at the top.
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
puts "Wrote the $corner timing view in $view_dir"

# Record the registers' mean clock latency, which the parent's tree is balanced against
if {$::env(VIEW_DIR) eq "views"} {
    set latency [mean_clock_arrival [get_name [lindex [all_clocks] 0]]]
    set channel [open $view_dir/${design}_$corner.latency w]
    puts $channel [format %.1f $latency]
    close $channel
    puts [format "Mean register clock latency at %s: %.1f ps" $corner $latency]
}

# Write the abstract once, with the slow corner
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    puts "Wrote the abstract"
}
