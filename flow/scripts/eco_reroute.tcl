# Routed repair, second part: route the repaired level again whole
# Runs only where the incremental detailed route of eco.tcl stopped; that session wrote the
# repaired and legalized level with every signal wire taken off and its global routes kept.
# The level is routed along those routes in a session that has routed nothing before, as the
# detailed route stage routes the global route stage's database. A new global route of the
# engine's repaired level ran 50 extra iterations without ending its overflow, while the
# repair's incremental one had ended without it.
source flow/scripts/setup.tcl
read_db $build/5_2_eco_unrouted.odb
set ::clock_tree_built 1
source flow/scripts/constrain.tcl

if {![info exists route_options]} {
    set route_options {}
}
detailed_route -output_drc $build/reports/5_2_eco_drc.rpt -verbose 1 {*}$route_options

# Report and save
estimate_parasitics -global_routing
source flow/scripts/report.tcl
write_db $build/5_2_eco.odb
