# Clock tree synthesis
source flow/scripts/setup.tcl
read_db $build/3_5_place_dp.odb
source flow/scripts/constrain.tcl
set block [ord::get_db_block]

# Buffer the scan enable
# Case analysis holds scan_en constant in every mode, so placement repair leaves its net of about
# 8,000 pins undriven. It is repaired here with the case released, ahead of the tree.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Estimate clock wires on the layer that the tree is routed on
# The platform's clock estimate (51 ohm/um) is nearly three times that of M5.
set_wire_rc -clock -layer $clock_wire_layer

# Take the macro clock pins off the clock net
# The tree builder would give the macros a tree of their own, clocked apart from the registers
# that talk to them, so they join the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $macros [[$inst getMaster] getName]] < 0} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin direction] eq "input" && [llength [get_property $pin clocks]]} {
            set iterm [sta::sta_to_db_pin $pin]
            lappend macro_clock_pins $iterm
            $iterm disconnect
        }
    }
}
puts "Took [llength $macro_clock_pins] macro clock pins off the tree"

# Build the register tree
clock_tree_synthesis -root_buf ${clock_buffer}_$vt_tag -buf_list ${clock_buffer}_$vt_tag \
    -sink_clustering_enable -repair_clock_nets {*}$tree_options

# Clock each macro from a buffer of its own beside its clock pin, driven from the net that feeds
# the nearest leaf buffer of the register tree
# A macro's clock pin loads 25 fF, as much as some 40 flops. Hung on a leaf net, it raised that
# leaf's slew to 61.7 ps at TT at the registers beside the best-per-shape memory (run 012), over
# the 60 ps limit. A buffer of the leaves' own kind on the leaves' own input net keeps the macro's
# clock arrival at the leaves' level.
proc center_of {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set clocks_registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[[$iterm getInst] getMaster] isSequential]} {
            set clocks_registers 1
        }
    }
    if {$driver eq "" || !$clocks_registers} {
        continue
    }
    set parent ""
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set parent [$iterm getNet]
        }
    }
    if {$parent ne ""} {
        lappend leaves [list $parent {*}[center_of [$driver getBBox]]]
    }
}
set macro_buffer_master [[ord::get_db] findMaster ${clock_buffer}_$vt_tag]
set macro_buffers 0
foreach iterm $macro_clock_pins {
    lassign [center_of [$iterm getBBox]] pin_x pin_y
    set nearest ""
    set nearest_distance inf
    foreach leaf $leaves {
        lassign $leaf net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $distance
        }
    }
    set name clkbuf_macro_$macro_buffers
    incr macro_buffers
    set buffer [odb::dbInst_create $block $macro_buffer_master $name]
    set clock_net [odb::dbNet_create $block ${name}_net]
    $clock_net setSigType CLOCK
    # Beside the pin, outside the macro's keep-out; legalization below finds the nearest row.
    set macro_box [[$iterm getInst] getBBox]
    set halo_dbu [ord::microns_to_dbu [expr {$macro_halo + 0.5}]]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set place_x [expr {[$macro_box xMin] - $halo_dbu - [$macro_buffer_master getWidth]}]
    } else {
        set place_x [expr {[$macro_box xMax] + $halo_dbu}]
    }
    $buffer setLocation $place_x $pin_y
    $buffer setPlacementStatus PLACED
    foreach buffer_iterm [$buffer getITerms] {
        if {[$buffer_iterm isInputSignal]} {
            $buffer_iterm connect $nearest
        } elseif {[$buffer_iterm isOutputSignal]} {
            $buffer_iterm connect $clock_net
        }
    }
    $iterm connect $clock_net
    puts [format "Clocked %s/%s from %s through %s, %.1f um from the leaf" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$nearest getName] $name [ord::dbu_to_microns $nearest_distance]]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Balance the level's own clock pins, such as a hardened block's, against the tree
if {[file exists $::env(LEVEL_DIR)/cts.tcl]} {
    source $::env(LEVEL_DIR)/cts.tcl
    estimate_parasitics -placement
}

# Count port budgets from the built tree
# The SDC measures the mean clock arrival at the registers once the tree exists, so it is read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_clock_skew
report_clock_latency

# Repair setup, then hold with the scan enable free
# Shift mode differs from the functional one inside the engine only by scan_en, and hold does not
# depend on the period, so timing both values at once repairs the worst hold of both modes.
if {![info exists repair_timing_options]} {
    set repair_timing_options {}
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$repair_timing_options
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report and save
source flow/scripts/report.tcl
foreach corner $corners {
    puts "Worst paths at $corner"
    report_checks -path_delay min_max -scenes $corner -format end
}
write_db $build/4_cts.odb
