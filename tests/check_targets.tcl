# Floorplan and scan target check
package require json

set level $::env(LEVEL)
set odb_file $::env(ODB)
set engine_chains_file [expr {[info exists ::env(ENGINE_CHAINS)] ? $::env(ENGINE_CHAINS) : "build/ime_engine/reports/scan_chains.json"}]
set specification doc/specification.rst
set floorplan_document doc/floorplan.rst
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

# List the first few items of a fault, if any
proc examples {items count} {
    return [expr {[llength $items] ? " ([join [lrange $items 0 [expr {$count - 1}]] {; }])" : ""}]
}

# Stop on an input that cannot be read
proc unreadable {what} {
    puts "FAIL  input: $what"
    exit 1
}

proc read_file {file} {
    if {[catch {open $file} channel]} {
        unreadable "$file cannot be read"
    }
    set text [read $channel]
    close $channel
    return $text
}

# Find a row of a list-table in a document by its first cell, and return the other cells
proc table_row {file item} {
    set cells {}
    set found 0
    foreach line [split [read_file $file] "\n"] {
        if {[regexp {^\s*\* - (.*)$} $line -> first]} {
            if {$found} {
                break
            }
            set found [expr {[string trim $first] eq $item}]
        } elseif {$found && [regexp {^\s*- (.*)$} $line -> cell]} {
            lappend cells [string trim $cell]
        } elseif {$found && [llength $cells] && [string trim $line] ne ""} {
            lset cells end "[lindex $cells end] [string trim $line]"
        } elseif {$found} {
            break
        }
    }
    if {!$found || [llength $cells] == 0} {
        unreadable "no row \"$item\" in a table of $file"
    }
    return $cells
}

# Take one figure out of a document's text, without its thousands separators
proc figure {text pattern what} {
    if {![regexp $pattern $text -> value]} {
        unreadable "no $what matching {$pattern} in \"[string range $text 0 79]\""
    }
    return [string map {, {}} $value]
}

# Read a level's routing layers and outline goal from its sign-off limits
proc read_limits {level} {
    set file signoff/$level.limits.toml
    set limits [dict create]
    set goal ""
    foreach line [split [read_file $file] "\n"] {
        if {[regexp {^\s*\[} $line]} {
            set goal ""
        }
        if {[regexp {^\s*(top_layer|top_supply_layer)\s*=\s*"(\w+)"} $line -> key value]} {
            dict set limits $key $value
        } elseif {[regexp {^\s*figure\s*=\s*"(\w+)"} $line -> goal]} {
            continue
        } elseif {$goal ne "" && [regexp {^\s*max\s*=\s*([0-9.]+)} $line -> value]} {
            dict set limits $goal $value
        }
    }
    foreach key {top_layer top_supply_layer die_area_um2} {
        if {![dict exists $limits $key]} {
            unreadable "no $key in $file"
        }
    }
    return $limits
}

proc matches {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Find the shift phase behind a clock pin: the shift clock gate reached through the B1 input of
# a clock mux, none when the pin reaches a clock port first, or ? when the trace breaks
# Every net on the way keeps its answer, since a clock net feeds thousands of flops.
set phase_cache [dict create]
proc phase_of {iterm} {
    global phase_cache
    set net [$iterm getNet]
    set visited {}
    set phase ?
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[dict exists $phase_cache [$net getName]]} {
            set phase [dict get $phase_cache [$net getName]]
            break
        }
        lappend visited [$net getName]
        if {[llength [$net getBTerms]] > 0} {
            set phase {}
            break
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[regexp {u_phase(\d+)\.} [$inst getName] -> phase]} {
            break
        }
        set input NULL
        foreach pin {B1 CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} {
                break
            }
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    foreach name $visited {
        dict set phase_cache $name $phase
    }
    return $phase
}

# Find the block instance that a port reaches through buffers, or none
# Hold repair strings buffers on a scan input: on run 025's final top E6's scan inputs reached
# it through up to 8 of them, where the trace stopped, and the top's own scan_in[170] its first
# register through 22. The trace follows buffers up to 64 deep, as phase_of does.
proc port_block {bterm} {
    set nets [list [$bterm getNet]]
    set seen [dict create]
    for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            # Each net once: a buffer's input net is among its pins' nets as well
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} {
                    return $inst
                }
                if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                    foreach other [$inst getITerms] {
                        if {$other ne $iterm && ([$other isInputSignal] || [$other isOutputSignal])} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return ""
}

# Read the settings, the targets and the database
if {$level ni {ime_engine wendover_ime}} {
    puts "FAIL  level: $level is neither ime_engine nor wendover_ime"
    exit 1
}
source flow/$level/settings.tcl
set limits [read_limits $level]
set engine_limits [read_limits ime_engine]
set engine_utilization [figure [lindex [table_row $specification "engine utilization"] 0] {^([0-9.]+)%} "engine utilization"]
set channel_limit [figure [lindex [table_row $specification "channels between engines"] 0] {at most ([0-9.]+) um} "channel limit"]
set scan_targets [lindex [table_row $specification scan] 0]
set max_chain [figure $scan_targets {at most ([0-9,]+) flops} "chain length"]
set max_phase_share [figure $scan_targets {over ([0-9.]+)% of the scan flops} "phase share"]
set stitch_script [read_file flow/scripts/scan_stitch.tcl]
if {![regexp {set off_chain \{([^\}]*)\}} $stitch_script -> off_chain]} {
    unreadable "no off_chain patterns in flow/scripts/scan_stitch.tcl"
}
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
proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}
puts "Checking the floorplan and scan targets of $level in $odb_file"

# Check the routing layer setting
set wanted_layer [dict get $limits top_layer]
target routing_layer [expr {$max_layer eq $wanted_layer}] "max_layer $max_layer, specification $wanted_layer"

# Check that no signal pin lies above the routing layer
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $wanted_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
target pin_layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] pins above $wanted_layer[examples $high_pins 5]"

# Check that the power grid and its pins reach the supply layer and no further
set supply_layer [dict get $limits top_supply_layer]
set highest 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
            }
        }
    }
}
set highest_name [expr {$highest > 0 ? [[$tech findRoutingLayer $highest] getName] : "none"}]
target supply_layers [expr {$highest_name eq $supply_layer}] "power grid and pins up to $highest_name, specification $supply_layer"

# Sort the instances
# The phase counter and the reset synchronizers clear asynchronously, and no scan flop can, so
# their flops stay as they are.
set macros {}
set cell_area 0.0
set flops {}
set plain_flops {}
set asynchronous_flops {}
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
    } elseif {[string match DFFASR* [$master getName]]} {
        lappend asynchronous_flops [$inst getName]
    } elseif {[string match DFF* [$master getName]]} {
        lappend plain_flops [$inst getName]
    }
}

# Check the outline against its goal
set die [$block getDieArea]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
set die_limit [dict get $limits die_area_um2]
target outline [expr {$die_area <= $die_limit}] \
    [format "%.3f x %.3f um box, %.0f um2, at most %.0f um2" [um [$die dx]] [um [$die dy]] $die_area $die_limit]

# Check utilization against the core less the macros and their keep-outs
if {$level eq "ime_engine"} {
    set utilization_target $utilization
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
    # a ceiling at the top of the layout check's band round the target, which judges the routed level.
    target utilization [expr {abs(100.0 * $utilization_target - $engine_utilization) < 1e-6 && $placed <= $engine_utilization + 1.0}] \
        [format "%.1f%% of %.0f um2 free core, setting %.0f%%, specification %.0f%%" $placed $free [expr {100.0 * $utilization_target}] $engine_utilization]
}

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
    "[llength $intruders] rows inside a [format %.2f $macro_halo] um macro keep-out[examples $intruders 3]"

# Check the scan swap
target scan_flops [expr {[llength $plain_flops] == 0 && [llength $flops] > 0}] \
    "[llength $flops] scan flops, [llength $plain_flops] plain flops[examples $plain_flops 3], [llength $asynchronous_flops] asynchronous flops without a scan twin"

# Sort the scan ports into this level's own chains and the chains of its blocks
set own_chains {}
set block_chains [dict create]
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
        continue
    }
    set inst [port_block $bterm]
    if {$inst eq ""} {
        lappend own_chains $chain
    } else {
        dict lappend block_chains [$inst getName] $chain
    }
}
set own_chains [lsort -integer $own_chains]

# Check that each clock group's chains can hold its scan flops
# The stitch gives chain c of the level to group c modulo the number of groups, in phase order.
set groups [dict create]
set untraced {}
foreach inst $flops {
    if {[matches $off_chain [string map {\\ {}} [$inst getName]]]} {
        continue
    }
    set phase [phase_of [$inst findITerm CLK]]
    if {$phase eq "?" || ($level eq "wendover_ime" && $phase eq {})} {
        lappend untraced [$inst getName]
    }
    dict incr groups $phase
}
set group_list [lsort -dictionary [dict keys $groups]]
set capacity_faults {}
set capacities {}
foreach group $group_list {
    set chains 0
    foreach chain $own_chains {
        if {($chain - [lindex $own_chains 0]) % [llength $group_list] == [lsearch $group_list $group]} {
            incr chains
        }
    }
    set count [dict get $groups $group]
    lappend capacities "[expr {$group eq {} ? "clk" : "phase $group"}] $count in $chains"
    if {$count > $chains * $max_chain} {
        lappend capacity_faults "[expr {$group eq {} ? "clk" : "phase $group"}] holds $count flops for $chains chains"
    }
}
target chain_capacity [expr {[llength $own_chains] > 0 && [llength $untraced] == 0 && [llength $capacity_faults] == 0}] \
    "[llength $own_chains] own chains of at most $max_chain flops: [join $capacities {, }][examples $capacity_faults 3], [llength $untraced] flops without a traced clock[examples $untraced 3]"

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
    target pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge[examples $misplaced 5]"

    puts "$failures targets missed"
    exit [expr {$failures > 0}]
}

# Read the top's outline
# The die is an L: the bounding box less the notch at its upper right. Collinear corners are
# dropped, since a stored outline can carry them.
set points {}
set vector [[$block getDieAreaPolygon] getPoints]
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
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set inner {}
foreach corner $corners {
    lassign $corner x y
    if {$x > $die_x0 && $x < $die_x1 && $y > $die_y0 && $y < $die_y1} {
        lappend inner $corner
    }
}
if {[llength $corners] != 6 || [llength $inner] != 1} {
    target outline_shape 0 "[llength $corners] corners, [llength $inner] inside the box: the die is no L"
    puts "$failures targets missed"
    exit 1
}
lassign [lindex $inner 0] arm_x arm_y
set expected [lsort [list [list $die_x0 $die_y0] [list $die_x1 $die_y0] [list $die_x1 $arm_y] [list $arm_x $arm_y] \
    [list $arm_x $die_y1] [list $die_x0 $die_y1]]]
set l_shape [expr {[lsort $corners] eq $expected}]

# Check the box's aspect ratio and the notch's share of the box
set outline_text [read_file $specification]
set aspect_target [figure $outline_text {aspect\s+ratio\s+of\s+([0-9.]+):1} "aspect ratio of the box"]
set notch_target [figure $outline_text {upper-right\s+([0-9.]+)%\s+\(the notch\)} "notch share"]
set aspect [expr {double([$die dx]) / [$die dy]}]
set notch_width [um [expr {$die_x1 - $arm_x}]]
set notch_height [um [expr {$die_y1 - $arm_y}]]
set notch_share [expr {100.0 * $notch_width * $notch_height / $die_area}]
target outline_shape [expr {$l_shape && abs($aspect - $aspect_target) < 1e-3 && round($notch_share) == $notch_target}] \
    [format "L of %d corners, box %.3f:1, notch %.3f x %.3f um at the upper right, %.2f%% of the box; specification %s:1 and %s%%" \
        [llength $corners] $aspect $notch_width $notch_height $notch_share $aspect_target $notch_target]

# Check that nothing of the block lies in the notch
proc in_notch {x0 y0 x1 y1} {
    global arm_x arm_y die_x1 die_y1
    return [expr {$x1 > $arm_x && $x0 < $die_x1 && $y1 > $arm_y && $y0 < $die_y1}]
}
set notch_items {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend notch_items "row [$row getName]"
    }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend notch_items "cell [$inst getName]"
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                lappend notch_items "pin [$bterm getName]"
                break
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                lappend notch_items "grid [$net getName]"
                break
            }
        }
    }
}
target notch_empty [expr {[llength $notch_items] == 0}] \
    "[llength $notch_items] rows, cells, pins or grid wires in the notch[examples $notch_items 4]"

# Find the engines by name
set engines [dict create]
foreach inst $macros {
    if {[regexp {^u_engine(\d+)$} [$inst getName] -> index]} {
        dict set engines $index $inst
    }
}
if {[lsort -integer [dict keys $engines]] ne {0 1 2 3 4 5 6 7} || [llength $macros] != 8} {
    target engines 0 "[llength $macros] block instances, engines [lsort -integer [dict keys $engines]], not u_engine0 to u_engine7"
    puts "$failures targets missed"
    exit 1
}
proc engine_box {index} {
    global engines
    set box [[dict get $engines $index] getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Check the engine row along the south edge
# place_macro snaps each engine to the track grid, so positions are compared within one track of
# the top routing layer.
set south_strip [figure [lindex [table_row $floorplan_document "south strip"] 0] {^([0-9.]+) um} "south strip"]
set snap [[$tech findLayer $max_layer] getPitch]
set row_faults {}
set channels {}
set widest 0.0
set narrowest inf
for {set index 0} {$index < 7} {incr index} {
    set inst [dict get $engines $index]
    lassign [engine_box $index] x0 y0 x1 y1
    if {[$inst getOrient] ne "R0"} {
        lappend row_faults "E$index in [$inst getOrient]"
    }
    if {abs($y0 - round($south_strip * $dbu)) > $snap} {
        lappend row_faults [format "E%d at y %.3f um" $index [um $y0]]
    }
    if {$index == 0 && abs($x0 - round($core_margin * $dbu)) > $snap} {
        lappend row_faults [format "E0 at x %.3f um" [um $x0]]
    }
    if {$index > 0} {
        set channel [um [expr {$x0 - [lindex [engine_box [expr {$index - 1}]] 2]}]]
        lappend channels [format %.3f $channel]
        set widest [expr {max($widest, $channel)}]
        set narrowest [expr {min($narrowest, $channel)}]
    }
}
lassign [engine_box 6] x0 y0 x1 y1
if {$x1 + round($core_margin * $dbu) > $die_x1} {
    lappend row_faults [format "E6 ends at x %.3f um, inside the core margin" [um $x1]]
}
target engine_row [expr {[llength $row_faults] == 0}] \
    "E0 to E6 in R0 at y $south_strip um from x $core_margin um, [llength $row_faults] faults[examples $row_faults 4]"

# Check the channels between the engines of the row
# Two halos are the narrowest channel that keeps both engines' keep-outs apart.
target channels [expr {$widest <= $channel_limit + 0.5 / $dbu && $narrowest >= 2 * $macro_halo - 0.5 / $dbu}] \
    [format "%.3f to %.3f um (%s), at least %.2f um and at most %s um" $narrowest $widest [join $channels {, }] \
        [expr {2 * $macro_halo}] $channel_limit]

# Check E7 above the hub, mirrored so its interface pins face the hub
set e7 [dict get $engines 7]
lassign [engine_box 7] e7_x0 e7_y0 e7_x1 e7_y1
lassign [engine_box 0] e0_x0 e0_y0 e0_x1 e0_y1
set north_strip [figure [lindex [table_row $floorplan_document "north strip"] 0] {^([0-9.]+) um} "north strip"]
set result_channel [figure [lindex [table_row $floorplan_document "result channel beside E7"] 0] {([0-9.]+) um} "result channel"]
set e7_faults {}
if {[$e7 getOrient] ne "MX"} {
    lappend e7_faults "orientation [$e7 getOrient], not MX"
}
if {abs($e7_x0 - $e0_x0) > $snap} {
    lappend e7_faults [format "at x %.3f um, E0 at %.3f um" [um $e7_x0] [um $e0_x0]]
}
if {$e7_y0 <= $arm_y || $e0_y1 >= $arm_y} {
    lappend e7_faults [format "the hub from %.3f to %.3f um does not reach past the notch corner at %.3f um" [um $e0_y1] [um $e7_y0] [um $arm_y]]
}
if {$e7_y1 > $die_y1 - round($north_strip * $dbu)} {
    lappend e7_faults [format "top at %.3f um leaves less than the %.2f um north strip" [um $e7_y1] $north_strip]
}
if {$arm_x - $e7_x1 < round(($macro_halo + $result_channel) * $dbu)} {
    lappend e7_faults [format "east side %.3f um from the notch edge, less than a halo and the %.2f um result channel" [um [expr {$arm_x - $e7_x1}]] $result_channel]
}
target engine_e7 [expr {[llength $e7_faults] == 0}] \
    [format "E7 in %s at (%.3f, %.3f) um over a hub of %.3f um, %s" [$e7 getOrient] [um $e7_x0] [um $e7_y0] [um [expr {$e7_y0 - $e0_y1}]] \
        [expr {[llength $e7_faults] ? [join $e7_faults {; }] : "west edge, above the hub, north strip and result channel kept"}]]

# Check that each engine is fixed where the floorplan put it
set loose {}
dict for {index inst} $engines {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend loose "E$index [$inst getPlacementStatus]"
    }
}
target engines_fixed [expr {[llength $loose] == 0}] "[llength $loose] engines not fixed[examples $loose 4]"

# Check that the engines route no higher than their own layer
set engine_layer [dict get $engine_limits top_layer]
set engine_level [[$tech findLayer $engine_layer] getRoutingLevel]
set engine_master [[dict get $engines 0] getMaster]
set high_shapes {}
foreach mterm [$engine_master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $engine_level} {
                lappend high_shapes "[$mterm getName] on [$layer getName]"
            }
        }
    }
}
foreach box [$engine_master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $engine_level} {
        lappend high_shapes "obstruction on [$layer getName]"
    }
}
target engine_layers [expr {[llength $high_shapes] == 0}] \
    "[llength $high_shapes] pin or obstruction shapes of [$engine_master getName] above $engine_layer[examples [lsort -unique $high_shapes] 4]"

# Check utilization
# The engines are sized for the specification's utilization at their own level, so here the
# engine's outline is held to its goal and the top's own cells are reported without a bar.
set engine_area [expr {[um [$engine_master getWidth]] * [um [$engine_master getHeight]]}]
set core [$block getCoreArea]
set core_area [expr {(double([$core dx]) * [$core dy] - ($die_x1 - $arm_x) * double($die_y1 - $arm_y)) / $dbu / $dbu}]
set kept_out 0.0
foreach inst $macros {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    set width [expr {min([$core xMax], [$box xMax] + $halo) - max([$core xMin], [$box xMin] - $halo)}]
    set height [expr {min([$core yMax], [$box yMax] + $halo) - max([$core yMin], [$box yMin] - $halo)}]
    set kept_out [expr {$kept_out + [um $width] * [um $height]}]
}
target utilization [expr {$engine_area <= [dict get $engine_limits die_area_um2]}] \
    [format "engine abstract %.3f x %.3f um (%.0f um2, at most %.0f um2 at %s%%); top cells %.0f um2, %.1f%% of the L core less the engines and their keep-outs, no target" \
        [um [$engine_master getWidth]] [um [$engine_master getHeight]] $engine_area [dict get $engine_limits die_area_um2] \
        $engine_utilization $cell_area [expr {100.0 * $cell_area / ($core_area - $kept_out)}]]

# Check each port's edge
# ctu_ at the foot of the channel between E0 and E1, ref_ and refill_ on the notch's vertical
# edge beside the hub, res_ at the top of the west edge beside the north strip, each engine's
# chains under (E7: above) that engine, and the clocks, resets, test controls and the top's own
# chains on the west edge beside the hub.
lassign [engine_box 1] e1_x0
set hub_low $e0_y1
set hub_high $e7_y0
set sides [list \
    {ctu_*} [list south $e0_x1 $e1_x0] \
    {ref_* refill_*} [list notch $arm_y $hub_high] \
    {res_*} [list west $e7_y1 $die_y1] \
    {clk_core clk_fabric rst_core_n rst_fabric_n test_mode scan_en scan_phase*} [list west $hub_low $hub_high]]
set engine_of_chain [dict create]
dict for {name chains} $block_chains {
    foreach chain $chains {
        dict set engine_of_chain $chain $name
    }
}
set misplaced {}
set placed_ports 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set rule {}
    foreach {patterns place} $sides {
        if {[matches $patterns $name]} {
            set rule $place
        }
    }
    if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain]} {
        if {[dict exists $engine_of_chain $chain]} {
            set inst [[ord::get_db_block] findInst [dict get $engine_of_chain $chain]]
            set box [$inst getBBox]
            set rule [list [expr {[$inst getName] eq [$e7 getName] ? "north" : "south"}] [$box xMin] [$box xMax]]
        } elseif {[lsearch -exact $own_chains $chain] >= 0} {
            set rule [list west $hub_low $hub_high]
        }
    }
    if {$rule eq {}} {
        lappend misplaced "$name (no side for it)"
        continue
    }
    lassign $rule side low high
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        switch $side {
            south { set ok [expr {[$box yMin] == $die_y0 && $x >= $low && $x <= $high}] }
            north { set ok [expr {[$box yMax] == $die_y1 && $x >= $low && $x <= $high && $x < $arm_x}] }
            west { set ok [expr {[$box xMin] == $die_x0 && $y >= $low && $y <= $high}] }
            notch { set ok [expr {[$box xMax] == $arm_x && $y >= $low && $y <= $high}] }
        }
        if {$ok} {
            incr placed_ports
        } else {
            lappend misplaced [format "%s at (%.3f, %.3f) um, not %s from %.3f to %.3f um" $name [um $x] [um $y] $side [um $low] [um $high]]
        }
    }
}
target pin_sides [expr {[llength $misplaced] == 0 && $placed_ports > 0}] \
    "$placed_ports pins on their edges, [llength $misplaced] off them[examples $misplaced 3]"

# Check each engine's chains and the phase shares of the whole block
# The engine's chain report gives its scan flops, and each engine shifts on the phase behind its
# clock pin.
if {[catch {json::json2dict [read_file $engine_chains_file]} engine_report]} {
    unreadable "$engine_chains_file is no chain report: $engine_report"
}
set engine_flops 0
foreach chain [dict get $engine_report chains] {
    incr engine_flops [dict get $chain length]
}
set engine_ports [llength [lsearch -all -glob [lmap mterm [$engine_master getMTerms] {$mterm getName}] {scan_in*}]]
set phase_flops $groups
set engine_faults {}
dict for {index inst} $engines {
    set name [$inst getName]
    set chains [expr {[dict exists $block_chains $name] ? [llength [dict get $block_chains $name]] : 0}]
    if {$chains != $engine_ports} {
        lappend engine_faults "E$index has $chains of its $engine_ports chains at ports"
    }
    set phase [phase_of [$inst findITerm clk]]
    if {$phase eq "?" || $phase eq {}} {
        lappend engine_faults "E$index has no traced shift phase"
    }
    dict incr phase_flops $phase $engine_flops
}
set total [tcl::mathop::+ 0 {*}[dict values $phase_flops]]
set shares [lmap phase [lsort -dictionary [dict keys $phase_flops]] {format "%s %.1f%%" $phase [expr {100.0 * [dict get $phase_flops $phase] / $total}]}]
set worst [tcl::mathfunc::max {*}[lmap phase [dict keys $phase_flops] {expr {100.0 * [dict get $phase_flops $phase] / $total}}]]
target engine_chains [expr {[llength $engine_faults] == 0 && $engine_flops > 0}] \
    "8 engines of $engine_flops scan flops in $engine_ports chains each, [llength $engine_faults] faults[examples $engine_faults 3]"
target phase_share [expr {$worst <= $max_phase_share && [llength $engine_faults] == 0}] \
    "$total scan flops by phase: [join $shares {, }], limit $max_phase_share%[expr {[llength $engine_faults] ? "; not judged, since engine_chains has faults" : ""}]"

puts "$failures targets missed"
exit [expr {$failures > 0}]
