# Routed repair
source flow/scripts/setup.tcl
read_db $build/5_2_route.odb
set ::clock_tree_built 1
source flow/scripts/constrain.tcl
set block [ord::get_db_block]

# Read the routed wires at every corner
foreach corner $corners {
    read_spef -corner $corner $build/reports/5_2_route.spef
}
source flow/scripts/report.tcl

# Record each net's pins and their places
proc net_shapes {} {
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}
set before [net_shapes]

# Repair slew, setup and hold on the extracted wires
# Hold is repaired with the scan enable free, as after the tree.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

# Take the wires off every net whose pins changed or moved
set changed 0
set after [net_shapes]
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
puts "Rerouting $changed nets"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

# Route the changed nets again
if {$changed} {
    detailed_route -output_drc $build/reports/5_2_eco_drc.rpt -verbose 1
}

# Report and save
estimate_parasitics -global_routing
source flow/scripts/report.tcl
write_db $build/5_2_eco.odb
