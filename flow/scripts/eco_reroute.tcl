# Routed repair, second part: route the repaired level again whole
# Runs only where the incremental detailed route of eco.tcl stopped; that session wrote the
# repaired and legalized level with every signal wire taken off. The level is routed as the
# global_route and detail_route stages route it, in a session that has routed nothing before.
source flow/scripts/setup.tcl
read_db $build/5_2_eco_unrouted.odb
set ::clock_tree_built 1
source flow/scripts/constrain.tcl
source flow/scripts/block_type.tcl

set_global_routing_layer_adjustment M2-$max_layer $route_adjustment
if {[info exists route_layer_adjustments]} {
    foreach {layer adjustment} $route_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
set_block_type CORE
global_route -congestion_report_file $build/reports/congestion_eco_reroute.rpt -verbose
set_block_type BLOCK

if {![info exists route_options]} {
    set route_options {}
}
detailed_route -output_drc $build/reports/5_2_eco_drc.rpt -verbose 1 {*}$route_options

# Report and save
estimate_parasitics -global_routing
source flow/scripts/report.tcl
write_db $build/5_2_eco.odb
