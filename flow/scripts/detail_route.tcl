# Detailed routing
source flow/scripts/setup.tcl
read_db $build/5_1_grt.odb
set ::clock_tree_built 1
source flow/scripts/constrain.tcl

# Route along the global routes, within the layers that constrain.tcl set
# A level may give the router options of its own, such as a last iteration, in its settings.
if {![info exists route_options]} {
    set route_options {}
}
detailed_route -output_drc $build/reports/5_2_route_drc.rpt -output_maze $build/reports/maze.log -verbose 1 \
    {*}$route_options

# Repair antennas where the technology has rules
# The ASAP7 technology LEF defines no antenna rules, so the check is skipped there.
set antenna_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule]} {
        incr antenna_layers
    }
}
if {$antenna_layers} {
    if {[repair_antennas]} {
        detailed_route -output_drc $build/reports/5_2_route_drc.rpt -verbose 1
    }
    check_antennas -report_file $build/reports/antennas.rpt
} else {
    puts "No layer has an antenna rule, so antenna repair is skipped"
}

# Report and save
source flow/scripts/report.tcl
write_db $build/5_2_route.odb
