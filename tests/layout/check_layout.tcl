# Layout target check

set level $::env(LEVEL)
set odb_file $::env(ODB)
set slvt_limit 32.0
set engine_utilization 52.0
set channel_limit 12.0
set failures 0

# Report one target
proc target {name ok detail} {
    global failures
    if {$ok} {
        puts "pass  $name: $detail"
    } else {
        puts "FAIL  $name: $detail"
        incr failures
    }
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# Read the settings and the database
if {$level ni {ime_engine wendover_ime}} {
    puts "FAIL  level: $level is neither ime_engine nor wendover_ime"
    exit 1
}
source flow/$level/settings.tcl
if {![file exists $odb_file]} {
    puts "FAIL  database: $odb_file does not exist"
    exit 1
}
if {[catch {read_db $odb_file} message]} {
    puts "FAIL  database: $odb_file could not be read: $message"
    exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
    puts "FAIL  database: $odb_file holds no block $level"
    exit 1
}
set dbu [$block getDbUnitsPerMicron]
puts "Checking the layout targets of $level in $odb_file"

# Sort the instances
# Fill, decap and tap cells are no logic, so the threshold voltage share leaves them out. Utilization
# counts the taps, as the floorplan does.
set macros {}
set cell_area 0.0
set counts [dict create logic 0 L 0 R 0 SL 0 other 0]
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
        continue
    }
    dict incr counts logic
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        dict incr counts $flavour
    } else {
        dict incr counts other
        lappend unknown $name
    }
}

# Check the SLVT share
set logic [dict get $counts logic]
set slvt [dict get $counts SL]
if {$logic == 0} {
    target slvt_share 0 "no standard cells in $odb_file, at most $slvt_limit%"
} else {
    set share [expr {100.0 * $slvt / $logic}]
    target slvt_share [expr {$share <= $slvt_limit && [dict get $counts other] == 0}] \
        [format "%.1f%% SLVT (%d of %d cells without fill, decap and taps; LVT %d, RVT %d, other %d%s), at most %.0f%%" \
            $share $slvt $logic [dict get $counts L] [dict get $counts R] [dict get $counts other] \
            [expr {[llength $unknown] ? " [lsort -unique [lrange $unknown 0 2]]" : ""}] $slvt_limit]
}

# Read the core outline
# The top's core is an L, so its area comes from the polygon and not from its bounding box. Collinear
# corners are dropped first, since the stored outline has one at every row.
set points {}
set polygon [$block getCoreAreaPolygon]
set vector [$polygon getPoints]
for {set index 0} {$index < [$vector size]} {incr index} {
    set point [$vector get $index]
    lappend points [list [$point getX] [$point getY]]
}
if {[lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
}
set corners {}
set count [llength $points]
for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points [expr {($index + $count - 1) % $count}]] x0 y0
    lassign [lindex $points $index] x1 y1
    lassign [lindex $points [expr {($index + 1) % $count}]] x2 y2
    if {!(($x0 == $x1 && $x1 == $x2) || ($y0 == $y1 && $y1 == $y2))} {
        lappend corners [list $x1 $y1]
    }
}
set core_area 0.0
set count [llength $corners]
for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $corners $index] x1 y1
    lassign [lindex $corners [expr {($index + 1) % $count}]] x2 y2
    set core_area [expr {$core_area + ($x1 * $y2 - $x2 * $y1) / 2.0}]
}
set core_area [expr {abs($core_area) / double($dbu) / $dbu}]
puts [format "Core: %d corners, %.0f um2" $count $core_area]

proc inside_core {x y} {
    global corners
    set inside 0
    set count [llength $corners]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $corners $index] x1 y1
        lassign [lindex $corners [expr {($index + 1) % $count}]] x2 y2
        if {$x1 == $x2 && $x1 > $x && $y > min($y1, $y2) && $y < max($y1, $y2)} {
            set inside [expr {!$inside}]
        }
    }
    return $inside
}

# Measure the core less the macros and their keep-outs
# Keep-outs of close macros overlap and can reach past the core, so the blocked area is summed over a
# grid cut at every edge, counting each grid cell inside the core and under any keep-out once.
set halo [expr {round($macro_halo * $dbu)}]
set keep_outs {}
set xs {}
set ys {}
foreach corner $corners {
    lappend xs [lindex $corner 0]
    lappend ys [lindex $corner 1]
}
foreach inst $macros {
    set box [$inst getBBox]
    set keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    lappend keep_outs $keep_out
    lappend xs [lindex $keep_out 0] [lindex $keep_out 2]
    lappend ys [lindex $keep_out 1] [lindex $keep_out 3]
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set blocked 0.0
set measured 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    set x [expr {($x0 + $x1) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set y0 [lindex $ys $j]
        set y1 [lindex $ys [expr {$j + 1}]]
        set y [expr {($y0 + $y1) / 2.0}]
        if {![inside_core $x $y]} {
            continue
        }
        set area [expr {($x1 - $x0) * double($y1 - $y0) / $dbu / $dbu}]
        set measured [expr {$measured + $area}]
        foreach keep_out $keep_outs {
            lassign $keep_out kx0 ky0 kx1 ky1
            if {$x > $kx0 && $x < $kx1 && $y > $ky0 && $y < $ky1} {
                set blocked [expr {$blocked + $area}]
                break
            }
        }
    }
}
if {abs($measured - $core_area) > 1.0} {
    puts [format "FAIL  core: the grid covers %.0f um2 of a %.0f um2 core" $measured $core_area]
    exit 1
}
set free [expr {$core_area - $blocked}]

# Check utilization
# The engine's 52% is a target, not a ceiling: its outline is sized for it, so a figure more than
# one point away from it, either way, fails. The top has no target, so its figures are given
# without a bar.
if {$free <= 0} {
    target utilization 0 [format "no free core: %.0f um2 core, %.0f um2 under macros and keep-outs" $core_area $blocked]
} elseif {$level eq "ime_engine"} {
    set placed [expr {100.0 * $cell_area / $free}]
    target utilization [expr {abs($placed - $engine_utilization) <= 1.0}] \
        [format "%.1f%% (%.0f um2 of cells in %.0f um2, the core less %d macros and their %.2f um keep-outs), target %.0f%% within one point" \
            $placed $cell_area $free [llength $macros] $macro_halo $engine_utilization]
} else {
    set engine_area 0.0
    foreach inst $macros {
        set box [$inst getBBox]
        set engine_area [expr {$engine_area + [um [$box getDX]] * [um [$box getDY]]}]
    }
    set placed [expr {100.0 * $cell_area / $free}]
    set filled [expr {100.0 * ($cell_area + $engine_area) / $core_area}]
    target utilization 1 \
        [format "%.1f%% (%.0f um2 of cells in %.0f um2, the L core of %.0f um2 less %d engines and their %.2f um keep-outs), %.1f%% of the L core with the engines, no target in the specification" \
            $placed $cell_area $free $core_area [llength $macros] $macro_halo $filled]
}

# Check the channels between the engines of the south row
if {$level eq "wendover_ime"} {
    set rows {}
    foreach inst $macros {
        dict lappend rows [[$inst getBBox] yMin] $inst
    }
    set row {}
    dict for {y engines} $rows {
        if {[llength $engines] > [llength $row]} {
            set row $engines
        }
    }
    set placed_row {}
    foreach inst $row {
        lappend placed_row [list [[$inst getBBox] xMin] $inst]
    }
    set placed_row [lsort -integer -index 0 $placed_row]
    set channels {}
    set widest 0.0
    set narrowest inf
    for {set index 1} {$index < [llength $placed_row]} {incr index} {
        set west [lindex $placed_row [expr {$index - 1}] 1]
        set east [lindex $placed_row $index 1]
        set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        lappend channels "[$west getName]-[$east getName] [format %.3f $channel]"
        set widest [expr {max($widest, $channel)}]
        set narrowest [expr {min($narrowest, $channel)}]
    }
    if {[llength $placed_row] != 7} {
        target channels 0 "[llength $placed_row] engines in the south row, not 7, channels at most $channel_limit um"
    } else {
        target channels [expr {$widest <= $channel_limit + 0.5 / $dbu && $narrowest > 0}] \
            [format "%.3f to %.3f um (%s), at most %.0f um" $narrowest $widest [join $channels {, }] $channel_limit]
    }
}

puts "$failures targets missed"
exit [expr {$failures > 0}]
