# Routed repair
source flow/scripts/setup.tcl
read_db $build/5_2_route.odb
set ::clock_tree_built 1
source flow/scripts/constrain.tcl
source flow/scripts/block_type.tcl
set block [ord::get_db_block]

# Pass the routed database on unrepaired, where a level skips this stage
if {[info exists route_eco] && !$route_eco} {
    puts "The level skips the routed repair (route_eco 0)"
    write_db $build/5_2_eco.odb
    exit
}

# Read the routed wires at every corner
foreach corner $corners {
    read_spef -corner $corner $build/reports/5_2_route.spef
}
source flow/scripts/report.tcl

# Record each cell's master and place, and each net's pins
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
                string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
        }
    }
    return $pins
}
set cells_before [cell_places]
set nets_before [net_pins]

# Take the clock tree's non-default rules off, where a level asks for it
# The global router's incremental mode can stop in a repair with an edge usage of 65535
# (GRT-0229) while the tree's nets carry their rule. Their wires stay as routed.
if {[info exists drop_clock_rules] && $drop_clock_rules} {
    set rules 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr rules
        }
    }
    puts "Took the non-default rule off $rules nets"
}

# Repair slew, setup and hold on the extracted wires
# Hold is repaired with the scan enable free, as after the tree.
if {![info exists repair_timing_options]} {
    set repair_timing_options {}
}
set_block_type CORE
global_route -start_incremental
set_block_type BLOCK
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 {*}$repair_timing_options
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]

# Legalize only the new and resized cells
# Locking the others keeps their wires and pin access as routed.
set placed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
        [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend placed $inst
    }
}
detailed_placement
foreach inst $placed {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Find the new, moved and resized cells and their neighbours
# A neighbour's pins may lose their access points to a new cell, so its nets are rerouted too.
set touched {}
dict for {name place} [cell_places] {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $place} {
        lappend touched [$block findInst $name]
    }
}
set reroute {}
set near [ord::microns_to_dbu 0.5]
# Cells are binned by location first, so that each changed cell is compared with its own
# surroundings only; the top has some 70,000 cells.
set bin_size [ord::microns_to_dbu 5.0]
set bins [dict create]
foreach other [$block getInsts] {
    set other_box [$other getBBox]
    for {set bx [expr {[$other_box xMin] / $bin_size}]} {$bx <= [$other_box xMax] / $bin_size} {incr bx} {
        for {set by [expr {[$other_box yMin] / $bin_size}]} {$by <= [$other_box yMax] / $bin_size} {incr by} {
            dict lappend bins $bx,$by $other
        }
    }
}
foreach inst $touched {
    set box [$inst getBBox]
    set nearby [dict create]
    for {set bx [expr {([$box xMin] - $near) / $bin_size}]} {$bx <= ([$box xMax] + $near) / $bin_size} {incr bx} {
        for {set by [expr {([$box yMin] - $near) / $bin_size}]} {$by <= ([$box yMax] + $near) / $bin_size} {incr by} {
            if {[dict exists $bins $bx,$by]} {
                foreach other [dict get $bins $bx,$by] {
                    dict set nearby $other 1
                }
            }
        }
    }
    foreach other [dict keys $nearby] {
        set other_box [$other getBBox]
        if {[$other_box xMin] <= [$box xMax] + $near && [$other_box xMax] >= [$box xMin] - $near &&
            [$other_box yMin] <= [$box yMax] + $near && [$other_box yMax] >= [$box yMin] - $near} {
            foreach iterm [$other getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set reroute [$net getName] 1
                }
            }
        }
    }
}

# Add every net whose pins changed, and take their wires off
dict for {name pins} [net_pins] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set reroute $name 1
    }
}
foreach name [dict keys $reroute] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set changed [dict size $reroute]
puts "[llength $touched] cells new, moved or resized; rerouting $changed nets"
set_block_type CORE
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_eco.rpt
set_block_type BLOCK

# Route the changed nets again
# Should the router stop (a pin without access, DRT-1231), the level is routed again whole in a
# session of its own (eco_reroute.tcl), along the global routes kept here: a second detailed
# route in the stopped session starts from the stopped router's state, and a detailed route of
# a routed database can stop on the same pin.
if {![info exists route_options]} {
    set route_options {}
}
file delete -force $build/5_2_eco_unrouted.odb
if {$changed && [catch {detailed_route -output_drc $build/reports/5_2_eco_drc.rpt -verbose 1 {*}$route_options} message]} {
    puts "Detailed routing stopped ($message), so every signal net is routed again in a new session"
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    write_db $build/5_2_eco_unrouted.odb
    exit
}

# Report and save
estimate_parasitics -global_routing
source flow/scripts/report.tcl
write_db $build/5_2_eco.odb
