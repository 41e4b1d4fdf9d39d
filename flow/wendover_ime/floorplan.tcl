# wendover_ime outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27

# Engine size
set engine_master [[ord::get_db] findMaster ime_engine]
set engine_width [expr {[$engine_master getWidth] / double($dbu)}]
set engine_height [expr {[$engine_master getHeight] / double($dbu)}]
puts "floorplan: engine abstract $engine_width x $engine_height um"

# Margins
set edge $core_margin
set halo $macro_halo
set port_strip 6.48
set north_strip 12.96
set result_channel 12.96

# Spine height
# Count the wires that cross the cut between the hub and E1: broadcast inputs once, per-engine
# signals once for each of E1 to E6, and the merge chain once. The engine's clock, reset and scan
# pins are counted with the per-engine signals or not at all, as their routes are.
set per_engine {clk rst_n refw_valid slot_fine_mv_x slot_fine_mv_y slot_idle coarse_* ctu_release*}
set chained {best_valid best_shape best_cost best_mv_x best_mv_y}
set skipped {engine_id test_mode scan_en scan_in scan_out best_ready VDD VSS}
set wires 0
foreach mterm [$engine_master getMTerms] {
    set name [regsub {\[\d+\]$} [$mterm getName] {}]
    if {$name in $skipped} {
        continue
    }
    set copies 1
    foreach pattern $per_engine {
        if {[string match $pattern $name]} {
            set copies 6
        }
    }
    incr wires $copies
}
# Fill at most half the M4 and M6 tracks, less the M6 taken by the top's own straps.
# At 65% the placed top's global route overflowed horizontally where the spine leaves the hub,
# since the spine's cells and repeaters take M2 to M6 tracks of their own.
set tracks_per_um [expr {1.0 / 0.048 + (1.0 / 0.064) * (1.0 - 2 * (0.288 + 0.064) / 8.64)}]
set spine [expr {ceil($wires / (0.50 * $tracks_per_um) / $row_height) * $row_height}]
puts "floorplan: $wires wires at the busiest spine cut, spine $spine um"

# Notch pins
# The reference and refill ports take at most 65% of the M4 and M6 tracks of the notch edge beside
# the hub, clear of its corners.
set notch_ports [llength [get_ports {ref_* refill_*}]]
set pin_span [expr {ceil($notch_ports / (0.65 * (1.0 / 0.048 + 1.0 / 0.064)) / $row_height) * $row_height + 2 * $edge}]
puts "floorplan: $notch_ports ports on the notch edge take $pin_span um"

# Bounding box
# Take the smallest 2.5:1 box that holds the engine row, the left arm's height, and a 40% notch
# that leaves both arms their width and height.
set row_width [expr {2 * $edge + 7 * $engine_width + 6 * 2 * $halo}]
set hub_least [expr {$spine + $pin_span}]
set arm_height [expr {$port_strip + 2 * $engine_height + $hub_least + $north_strip}]
set bottom_arm [expr {$port_strip + $engine_height + $spine}]
set left_arm [expr {$edge + $engine_width + $halo + $result_channel}]
set b [expr {$bottom_arm + 0.4 * $left_arm}]
set notch_fit [expr {($b + sqrt($b * $b - 4 * 0.24 * $left_arm * $bottom_arm)) / (2 * 0.24)}]
set least_width [tcl::mathfunc::max $row_width [expr {2.5 * $arm_height}] $notch_fit]
set height [expr {ceil($least_width / 2.5 / $row_height) * $row_height}]
set width [expr {2.5 * $height}]
set notch_height [expr {$height - $bottom_arm}]
set notch_width [expr {floor(0.4 * $width * $height / $notch_height / 0.054) * 0.054}]
set arm_width [expr {$width - $notch_width}]
set hub [expr {$height - $port_strip - 2 * $engine_height - $north_strip}]
puts [format "floorplan: box %.3f x %.3f um, notch %.3f x %.3f um (%.1f%%), left arm %.3f um, bottom arm %.3f um, hub %.3f um" \
    $width $height $notch_width $notch_height [expr {100 * $notch_width * $notch_height / ($width * $height)}] \
    $arm_width $bottom_arm $hub]

# L outline
set die [list 0 0 $width 0 $width $bottom_arm $arm_width $bottom_arm $arm_width $height 0 $height]
set core [list $edge $edge [expr {$width - $edge}] $edge [expr {$width - $edge}] [expr {$bottom_arm - $edge}] \
    [expr {$arm_width - $edge}] [expr {$bottom_arm - $edge}] [expr {$arm_width - $edge}] [expr {$height - $edge}] \
    $edge [expr {$height - $edge}]]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t

# Region edges for the macro, pin and power scripts
set hub_y [expr {$port_strip + $engine_height}]
set ::floorplan [dict create width $width height $height arm_width $arm_width bottom_arm $bottom_arm \
    hub_y $hub_y hub $hub spine $spine north_strip $north_strip edge $edge \
    engine_width $engine_width engine_height $engine_height port_strip $port_strip]
