# ime_engine outline

# Sum the synthesized cell and macro areas
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
set flops 0
set macro_area 0.0
set keepout_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $width * $height}]
        set keepout_area [expr {$keepout_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo) - $width * $height}]
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
        if {[string match ${flop_cell}_* [$master getName]]} {
            incr flops
        }
    }
}

# Add the scan flops' extra area, then taps, repair and the clock tree
proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set scan_area [expr {$flops * ([master_area SDFHx1_ASAP7_75t_$vt_tag] - [master_area ${flop_cell}_ASAP7_75t_$vt_tag])}]
set placed_area [expr {($cell_area + $scan_area) * $placed_growth}]
set core_area [expr {$placed_area / $utilization + $macro_area + $keepout_area}]

# Shape the engine for the top's box
# The engine row, with 12 um channels and the top's core margins, must set the width of the
# 2.5:1 box, whose height is two engines, the south strip, the least hub and the north strip
# (Floorplan, Bounding box). So 7 W + 76.32 >= 2.5 (2 H + 84.78), with H rounded down to 8 rows.
set row_overhead [expr {6 * 12.0 + 2 * 2.16}]
set column_overhead [expr {6.48 + 65.34 + 12.96}]
for {set steps 30} {1} {incr steps} {
    set width [expr {1.728 * $steps}]
    set height [expr {2.16 * floor((7 * $width + $row_overhead - 2.5 * $column_overhead) / 5.0 / 2.16)}]
    if {($width - 2 * $core_margin) * ($height - 2 * $core_margin) >= $core_area} {
        break
    }
}

# Create the die, the core and the rows
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width $height] \
    -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
puts [format "Engine outline %.3f x %.3f um: %.0f um2 of cells (%d flops) placed as %.0f, macros %.0f, keep-outs %.0f" \
    $width $height $cell_area $flops $placed_area $macro_area $keepout_area]
