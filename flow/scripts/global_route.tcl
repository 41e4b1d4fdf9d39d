# Global routing
source flow/scripts/setup.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
source flow/scripts/constrain.tcl
source flow/scripts/block_type.tcl

# Route signals up to the level's top layer
# Every layer keeps a share of its tracks for the detailed router's pin access and vias.
set_global_routing_layer_adjustment M2-$max_layer $route_adjustment
# A level may hold back more of some layers, pairs of layer and share in its settings
if {[info exists route_layer_adjustments]} {
    foreach {layer adjustment} $route_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
set_block_type CORE
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
set_block_type BLOCK
estimate_parasitics -global_routing

# Repair slew, capacitance and fanout on the routed wires
# A level may keep margins on the global routes' estimates (route_margins in its settings), since
# the detailed routes come out longer where the level is dense.
if {![info exists repair_timing_options]} {
    set repair_timing_options {}
}
if {![info exists route_margins]} {
    set route_margins [dict create slew 0 setup $setup_margin]
}
global_route -start_incremental
repair_design -slew_margin [dict get $route_margins slew] -cap_margin [dict get $route_margins slew]
detailed_placement
set_block_type CORE
# The 234 buffers of the top's repair left overflow that the incremental router stopped on
# (GRT-0116), so it is let through here, reported, and left to the detailed router.
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_repair_design.rpt
set_block_type BLOCK
estimate_parasitics -global_routing

# Repair setup, then hold with the scan enable free, as after the tree
# A level may leave this repair to the routed repair stage (route_repair_timing 0 in its settings).
# On the top, the incremental router stopped at the first move of the setup repair with an
# edge usage of 65535 (GRT-0228, GRT-0229), also after a full new route, so a level may repair
# without it (route_repair_unrouted): nets that the repair leaves alone keep their routed
# estimates, changed ones are estimated from placement, and the level is routed again after.
if {[info exists route_repair_unrouted] && $route_repair_unrouted} {
    est::set_parasitics_src placement
    repair_timing -setup -setup_margin [dict get $route_margins setup] -repair_tns 100 {*}$repair_timing_options
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $hold_margin
    set_case_analysis 0 [get_ports scan_en]
    detailed_placement
    grt::clear_route_guides
    set_block_type CORE
    global_route -congestion_report_file $build/reports/congestion_repaired.rpt -verbose
    set_block_type BLOCK
} elseif {![info exists route_repair_timing] || $route_repair_timing} {
    global_route -start_incremental
    repair_timing -setup -setup_margin [dict get $route_margins setup] -repair_tns 100 {*}$repair_timing_options
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $hold_margin
    set_case_analysis 0 [get_ports scan_en]
    detailed_placement
    set_block_type CORE
    global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_repair_timing.rpt
    set_block_type BLOCK
}
check_placement -verbose
estimate_parasitics -global_routing

# Report and save
source flow/scripts/report.tcl
foreach corner $corners {
    puts "Worst paths at $corner"
    report_checks -path_delay min_max -scenes $corner -format end
}
write_db $build/5_1_grt.odb
