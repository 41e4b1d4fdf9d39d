# Hand-off timing view of the top in one mode and corner
source flow/scripts/setup.tcl
set corner [lindex $corners 0]
set mode $::env(MODE)
set out $::env(HANDOFF_DIR)
file mkdir $out
read_db $build/6_final.odb
set ::clock_tree_built 1

# Read the mode's constraints without their port drivers
# A timing model counts a port's driving cell into every arc from that port.
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell
read_spef $build/6_final.spef

# Write the timing view, and the abstract once
write_timing_model -library_name ${design}_${mode}_$corner $out/${design}_${mode}_$corner.lib
puts "Wrote the $mode view at $corner"
if {$mode eq "func" && $corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    puts "Wrote the abstract"
}
