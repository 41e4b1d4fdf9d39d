# Block views
source flow/scripts/setup.tcl
read_db $build/3_5_place_dp.odb
source flow/scripts/constrain.tcl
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
