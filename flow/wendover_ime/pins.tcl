# wendover_ime pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
dict with ::floorplan {}

# Track grids
set track_offset {M4 0.012 M5 0.012 M6 0.016 M7 0.016}
set track_pitch {M4 0.048 M5 0.048 M6 0.064 M7 0.064}

# Spread ports over the tracks of some layers along one stretch of an edge. The edge is a die
# boundary at x (west, notch) or y (south, north); low and high bound the stretch.
proc spread_pins {names side at low high layers} {
    upvar track_offset offset track_pitch pitch
    set slots {}
    foreach layer $layers {
        set first [expr {int(ceil(($low - [dict get $offset $layer]) / [dict get $pitch $layer]))}]
        set last [expr {int(floor(($high - [dict get $offset $layer]) / [dict get $pitch $layer]))}]
        for {set track $first} {$track <= $last} {incr track} {
            lappend slots [list [expr {[dict get $offset $layer] + $track * [dict get $pitch $layer]}] $layer]
        }
    }
    set slots [lsort -real -index 0 $slots]
    set count [llength $names]
    if {$count > [llength $slots]} {
        error "spread_pins: $count ports on $side need more than [llength $slots] tracks"
    }
    set index 0
    foreach name $names {
        lassign [lindex $slots [expr {int($index * [llength $slots] / double($count))}]] place layer
        place_port $name $side $at $place $layer
        incr index
    }
}

# Place one port as a minimum-width shape that starts at its die edge.
proc place_port {name side at place layer} {
    set length 0.4
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 1000.0}]
    switch $side {
        west { set location [list [expr {$at + $length / 2}] $place]; set size [list $length $width] }
        notch { set location [list [expr {$at - $length / 2}] $place]; set size [list $length $width] }
        south { set location [list $place [expr {$at + $length / 2}]]; set size [list $width $length] }
        north { set location [list $place [expr {$at - $length / 2}]]; set size [list $width $length] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
}

proc port_names {pattern} {
    return [lsort -dictionary [lmap term [get_ports $pattern] {get_full_name $term}]]
}

# Scan ports under each engine's own scan pins
# E0 to E6 take theirs on the south edge and the mirrored E7 on the north edge, on the layer
# and track of the engine's pin, so each chain runs straight in and out.
for {set engine 0} {$engine < 8} {incr engine} {
    set instance [$block findInst u_engine$engine]
    foreach iterm [$instance getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^scan_(in|out)\[(\d+)\]$} $pin -> direction chain]} {
            continue
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
        set name "scan_$direction\[[expr {20 * $engine + $chain}]\]"
        if {$engine == 7} {
            place_port $name north $height $x $layer
        } else {
            place_port $name south 0 $x $layer
        }
    }
}

# CTU ports at the foot of the channel between E0 and E1
# They rise through the channel to the hub. Global routing gave no track over an engine, even
# on M7 with the engine's obstructions removed, so ports under E0 overflowed every column there.
set west [[[$block findInst u_engine0] getBBox] xMax]
set east [[[$block findInst u_engine1] getBBox] xMin]
set names [concat [port_names ctu_valid] [port_names ctu_ready] [port_names ctu_data*]]
spread_pins $names south 0 [expr {$west / double($dbu) + $macro_halo}] [expr {$east / double($dbu) - $macro_halo}] {M5 M7}

# Reference and refill ports on the notch edge beside the hub
set low [expr {$bottom_arm + $edge}]
set high [expr {$hub_y + $hub - $edge}]
set names [concat [port_names ref_valid] [port_names ref_ready] [port_names ref_data*] \
    [port_names refill_valid] [port_names refill_ready] [port_names refill_data*]]
spread_pins $names notch $arm_width $low $high {M4 M6}

# Result ports at the top of the west edge
set names [concat [port_names res_valid] [port_names res_ready] [port_names res_data*]]
spread_pins $names west 0 [expr {$height - $north_strip}] [expr {$height - $edge}] {M4 M6}

# Clocks, resets, test controls and top chains on the west edge beside the hub
set names [concat [port_names clk_core] [port_names rst_core_n] [port_names clk_fabric] [port_names rst_fabric_n] \
    [port_names test_mode] [port_names scan_en] [port_names scan_phase*]]
for {set chain 160} {$chain < 180} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins $names west 0 [expr {$hub_y + $edge}] [expr {$hub_y + $hub - $edge}] {M4 M6}
