# wendover_ime bumps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bump_pitch 50.0
set pad 16.0
set point_step 2.0

# Strap centre lines on M9
set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
                continue
            }
            dict lappend straps $net [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
                [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
        }
    }
}

# L outline from the die polygon
# The inner corner of the L is the one vertex off the bounding box.
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    set x [$point getX]
    set y [$point getY]
    if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
        set arm_width [expr {$x / double($dbu)}]
        set bottom_arm [expr {$y / double($dbu)}]
    }
}

# Sites of the bump array
# Bumps alternate VDD and VSS on one 50 um array. A site counts only when its whole pad lies
# inside the L, and each bump feeds the M9 straps of its own rail under its pad.
set sources {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
for {set column 0} {($column + 0.5) * $bump_pitch + $pad / 2 <= $width} {incr column} {
    for {set row 0} {($row + 0.5) * $bump_pitch + $pad / 2 <= $height} {incr row} {
        set x [expr {($column + 0.5) * $bump_pitch}]
        set y [expr {($row + 0.5) * $bump_pitch}]
        if {$x + $pad / 2 > $arm_width && $y + $pad / 2 > $bottom_arm} {
            continue
        }
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set points 0
        foreach strap [dict get $straps $net] {
            lassign $strap strap_x low high
            if {abs($strap_x - $x) > $pad / 2 - 0.8} {
                continue
            }
            for {set point_y [expr {$y - $pad / 2 + $point_step / 2}]} {$point_y < $y + $pad / 2} \
                {set point_y [expr {$point_y + $point_step}]} {
                if {$point_y >= $low && $point_y <= $high} {
                    dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x $point_y]
                    incr points
                }
            }
        }
        if {$points > 0} {
            dict incr bumps $net
        }
    }
}
puts "bumps: [dict get $bumps VDD] VDD and [dict get $bumps VSS] VSS, with [llength [dict get $sources VDD]] and [llength [dict get $sources VSS]] source points"

# Write the sources for sign-off's power.sources
set channel [open $::env(BUILD_DIR)/reports/bumps.toml w]
puts $channel "\[power\]"
foreach net {VDD VSS} {
    puts $channel "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $channel
