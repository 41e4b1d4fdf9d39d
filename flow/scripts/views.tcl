# Block views
source flow/scripts/setup.tcl
read_db $build/3_5_place_dp.odb

# Read the constraints without their port drivers
# A timing model counts a port's driving cell into every arc from that port, which would hide
# about 25 ps of hold from the top, so set_driving_cell does nothing while the SDC is read.
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
source flow/scripts/constrain.tcl
rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell
estimate_parasitics -placement
file mkdir $build/views

# Write the timing view of this session's one corner
set corner [lindex $corners 0]
write_timing_model -library_name ${design}_$corner $build/views/${design}_$corner.lib
puts "Wrote the $corner timing view"

# Write the abstract once, with the slow corner
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
    puts "Wrote the abstract"
}
