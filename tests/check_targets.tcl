# Floorplan and scan target check

set level $::env(LEVEL)
set odb_file $::env(ODB)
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

# Read the settings and the database
source flow/$level/settings.tcl
set utilization_target $utilization
if {![file exists $odb_file]} {
    puts "FAIL  database: $odb_file does not exist"
    exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# Check the routing layer setting
set wanted_layer [dict get {ime_engine M6 wendover_ime M7} $level]
target routing_layer [expr {$max_layer eq $wanted_layer}] "max_layer $max_layer, specification $wanted_layer"

# Check that no pin lies above the routing layer
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $wanted_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
target pin_layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] pins above $wanted_layer [lrange $high_pins 0 4]"

# Sort the instances
set macros {}
set cell_area 0.0
set flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set type [$master getType]
    if {[string match *SPACER* $type] || [string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match SDFH* [$master getName]]} {
        lappend flops $inst
    } elseif {[string match DFF* [$master getName]]} {
        lappend plain_flops [$inst getName]
    }
}

# Check utilization against the core less the macros and their keep-outs
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
# The keep-outs are counted inside the core only and once where they overlap a macro or each other,
# as the layout check counts them: the macros stand at the core's edges and abut in the row.
set cx0 [um [$core xMin]]
set cy0 [um [$core yMin]]
set cx1 [um [$core xMax]]
set cy1 [um [$core yMax]]
set boxes {}
set halos {}
set xs [list $cx0 $cx1]
set ys [list $cy0 $cy1]
foreach inst $macros {
    set box [$inst getBBox]
    set b [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    lassign $b x0 y0 x1 y1
    set h [list [expr {max($cx0, $x0 - $macro_halo)}] [expr {max($cy0, $y0 - $macro_halo)}] \
        [expr {min($cx1, $x1 + $macro_halo)}] [expr {min($cy1, $y1 + $macro_halo)}]]
    lappend boxes $b
    lappend halos $h
    lappend xs [lindex $b 0] [lindex $b 2] [lindex $h 0] [lindex $h 2]
    lappend ys [lindex $b 1] [lindex $b 3] [lindex $h 1] [lindex $h 3]
}
set xs [lsort -real -unique $xs]
set ys [lsort -real -unique $ys]
set blocked 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    set x [expr {($xa + $xb) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set ya [lindex $ys $j]
        set yb [lindex $ys [expr {$j + 1}]]
        set y [expr {($ya + $yb) / 2.0}]
        foreach h $halos {
            lassign $h hx0 hy0 hx1 hy1
            if {$x > $hx0 && $x < $hx1 && $y > $hy0 && $y < $hy1} {
                set blocked [expr {$blocked + ($xb - $xa) * ($yb - $ya)}]
                break
            }
        }
    }
}
set free [expr {$core_area - $blocked}]
set placed [expr {100.0 * $cell_area / $free}]
# The placed level lies under the target, since the tree and the repairs come later, so this is
# a ceiling at the top of the layout check's band round 52%, which judges the routed level.
target utilization [expr {abs($utilization_target - 0.52) < 1e-6 && $placed <= 53.0}] \
    [format "%.1f%% of %.0f um2 free core, setting %.0f%%, specification 52%%" $placed $free [expr {100.0 * $utilization_target}]]

# Check the keep-outs around every macro
# Rows are cut around each macro and its halo, so no cell can be legalized there.
set intruders {}
foreach inst $macros {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu) - 1}]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMax] > $x0 && [$rbox xMin] < $x1 && [$rbox yMax] > $y0 && [$rbox yMin] < $y1} {
            lappend intruders "[$row getName] at [$inst getName]"
        }
    }
}
target keep_outs [expr {[llength $intruders] == 0}] \
    [format "%d rows inside a %.2f um macro keep-out %s" [llength $intruders] $macro_halo [lrange $intruders 0 2]]

# Check the scan swap
target scan_flops [expr {[llength $plain_flops] == 0 && [llength $flops] > 0}] \
    "[llength $flops] scan flops, [llength $plain_flops] plain flops [lrange $plain_flops 0 2]"

# Check the engine's macro orientation and pin sides
if {$level eq "ime_engine"} {
    set rams {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
            lappend rams [list [um [lindex [$inst getLocation] 0]] $inst]
        }
    }
    set rams [lsort -real -index 0 $rams]
    set pairs_ok [expr {[llength $rams] == 6}]
    set channels {}
    foreach {west east} $rams {
        set west_inst [lindex $west 1]
        set east_inst [lindex $east 1]
        set channel [expr {[um [[$east_inst getBBox] xMin]] - [um [[$west_inst getBBox] xMax]]}]
        lappend channels [format %.2f $channel]
        if {[$west_inst getOrient] ne "MY" || [$east_inst getOrient] ne "R0" || $channel < 6.0} {
            set pairs_ok 0
        }
        if {[[$west_inst getBBox] yMin] != [[$east_inst getBBox] yMin] || [[$west_inst getBBox] yMin] - [$core yMin] > 10 * $dbu} {
            set pairs_ok 0
        }
    }
    target macro_pairs $pairs_ok "three facing pairs of fakeram_256x128 on the south edge, pin channels $channels um"

    set die [$block getDieArea]
    set misplaced {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set south [expr {[string match scan_* $name] || $name eq "test_mode"}]
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            set on_north [expr {[$box yMax] >= [$die yMax]}]
            set on_south [expr {[$box yMin] <= [$die yMin]}]
            if {($south && !$on_south) || (!$south && !$on_north)} {
                lappend misplaced $name
            }
        }
    }
    target pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"
}

puts "$failures targets missed"
exit [expr {$failures > 0}]
