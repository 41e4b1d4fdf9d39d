# ime_engine outline

# Sum the synthesized cell and macro areas
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
set flops 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $width * $height}]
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

# Keep-outs inside a core of the given size
# The macros stand as flow/ime_engine/macros.tcl places them: three facing pairs of the row macros
# along the south edge, the outer two against the west and east edges and the inner ones abutting,
# and the two others above the row against the west and east edges. Only the parts of their halos
# inside the core and outside every macro block cells; the union is summed over a grid cut at
# every edge, as the layout check measures it.
set row_width 16.72
set row_height 84.0
set side_masters {fakeregfile_128x64 fakeram_256x64}
proc engine_keepout {core_width core_height} {
    global row_width row_height side_masters macro_halo
    set pitch [expr {$core_width / 3.0}]
    set boxes {}
    foreach pair {0 1 2} {
        set left [expr {$pair * $pitch}]
        lappend boxes [list $left 0.0 [expr {$left + $row_width}] $row_height]
        lappend boxes [list [expr {$left + $pitch - $row_width}] 0.0 [expr {$left + $pitch}] $row_height]
    }
    set side_bottom [expr {$row_height + 2 * $macro_halo}]
    lassign $side_masters west east
    set west_master [[ord::get_db] findMaster $west]
    set east_master [[ord::get_db] findMaster $east]
    set ww [ord::dbu_to_microns [$west_master getWidth]]
    set wh [ord::dbu_to_microns [$west_master getHeight]]
    set ew [ord::dbu_to_microns [$east_master getWidth]]
    set eh [ord::dbu_to_microns [$east_master getHeight]]
    lappend boxes [list 0.0 $side_bottom $ww [expr {$side_bottom + $wh}]]
    lappend boxes [list [expr {$core_width - $ew}] $side_bottom $core_width [expr {$side_bottom + $eh}]]
    set xs [list 0.0 $core_width]
    set ys [list 0.0 $core_height]
    set halos {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set halo [list [expr {max(0.0, $x0 - $macro_halo)}] [expr {max(0.0, $y0 - $macro_halo)}] \
            [expr {min($core_width, $x1 + $macro_halo)}] [expr {min($core_height, $y1 + $macro_halo)}]]
        lappend halos $halo
        lappend xs {*}$box {*}$halo
    }
    set xs [lsort -real -unique [lmap v [concat $xs] {format %.4f $v}]]
    set ys {}
    foreach box [concat $boxes $halos] {
        lappend ys [lindex $box 1] [lindex $box 3]
    }
    lappend ys 0.0 $core_height
    set ys [lsort -real -unique [lmap v $ys {format %.4f $v}]]
    set xs [lsort -real -unique [lmap v $xs {format %.4f $v}]]
    set blocked 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x0 [lindex $xs $i]
        set x1 [lindex $xs [expr {$i + 1}]]
        set x [expr {($x0 + $x1) / 2.0}]
        if {$x <= 0 || $x >= $core_width} {
            continue
        }
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y0 [lindex $ys $j]
            set y1 [lindex $ys [expr {$j + 1}]]
            set y [expr {($y0 + $y1) / 2.0}]
            if {$y <= 0 || $y >= $core_height} {
                continue
            }
            set in_macro 0
            foreach box $boxes {
                lassign $box bx0 by0 bx1 by1
                if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
                    set in_macro 1
                    break
                }
            }
            if {$in_macro} {
                continue
            }
            foreach halo $halos {
                lassign $halo hx0 hy0 hx1 hy1
                if {$x > $hx0 && $x < $hx1 && $y > $hy0 && $y < $hy1} {
                    set blocked [expr {$blocked + ($x1 - $x0) * ($y1 - $y0)}]
                    break
                }
            }
        }
    }
    return $blocked
}

# Shape the engine for the top's box
# The engine row, with 12 um channels and the top's core margins, sets the width of the 2.5:1
# box, whose height is two engines, the south strip, the least hub and the north strip
# (Floorplan, Bounding box). So an engine may be no taller than (7 W + 76.32 - 2.5 x 84.78) / 5,
# and the top's box is least for the narrowest engine that fits under that bound. Take the
# narrowest width on the 1.728 um grid for which a height in whole steps of 8 rows (2.16 um), at
# most the bound and above the macro stack, gives the placed cells the target utilization in the
# core less the macros and the keep-outs inside it, and then the least such height. Tying the
# height to the bound, as the first full pass did, and counting whole keep-out rings where the
# macros stand at the core's edges and abut, left the engine at 44.3%.
set row_overhead [expr {6 * 12.0 + 2 * 2.16}]
set column_overhead [expr {6.48 + 65.34 + 12.96}]
set stack_height [expr {$row_height + 2 * $macro_halo + 42.0 + $macro_halo + 2 * $core_margin}]
set best {}
for {set steps 60} {$steps <= 120} {incr steps} {
    set w [expr {1.728 * $steps}]
    set bound [expr {2.16 * floor((7 * $w + $row_overhead - 2.5 * $column_overhead) / 5.0 / 2.16)}]
    if {$bound < $stack_height} {
        continue
    }
    # Above the macro stack the keep-outs no longer change with the height.
    set core_width [expr {$w - 2 * $core_margin}]
    set keepout [engine_keepout $core_width [expr {$bound - 2 * $core_margin}]]
    set core_height [expr {($placed_area / $utilization + $macro_area + $keepout) / $core_width}]
    set h [expr {2.16 * ceil(max($stack_height, $core_height + 2 * $core_margin) / 2.16 - 1e-9)}]
    if {$h > $bound + 1e-6} {
        continue
    }
    set free [expr {$core_width * ($h - 2 * $core_margin) - $macro_area - $keepout}]
    set best [list [expr {$w * $h}] $w $h $keepout $free]
    break
}
if {$best eq {}} {
    error "no engine outline under the top's bound holds the placed cells"
}
lassign $best die_area width height keepout_area free_area

# Create the die, the core and the rows
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width $height] \
    -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
puts [format "Engine outline %.3f x %.3f um (%.0f um2): %.0f um2 of cells (%d flops) placed as %.0f, macros %.0f, keep-outs %.0f, free core %.0f (%.1f%%)" \
    $width $height $die_area $cell_area $flops $placed_area $macro_area $keepout_area $free_area [expr {100.0 * $placed_area / $free_area}]]
