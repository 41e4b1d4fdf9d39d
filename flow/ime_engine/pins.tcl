# ime_engine pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set pin_pitch 0.096

# Find ports by pattern, in bit order
proc ports_of {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# Find the centre of a macro
proc macro_centre {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Place a group of pins on M5 tracks along the north or south edge, from x onwards
proc place_row {names x edge} {
    global pin_pitch die_height
    set x [expr {0.012 + 0.048 * ceil(($x - 0.012) / 0.048)}]
    set y [expr {$edge eq "north" ? $die_height - 0.096 : 0.096}]
    foreach name $names {
        place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.192}
        set x [expr {$x + $pin_pitch}]
    }
    return $x
}

# Centre a group of pins on x, but never west of the previous group
proc place_centred {names x previous edge} {
    global pin_pitch
    set start [expr {max($previous + 1.0, $x - [llength $names] * $pin_pitch / 2.0)}]
    return [place_row $names $start $edge]
}

# Put the clock and reset at the west end of the north edge, where the top's clock gate stands
set x [place_row [ports_of {clk rst_n}] 2.0 north]

# Put slot commands, bests and coarse results next, over the best-per-shape memory
set x [place_row [ports_of {engine_id* slot_*}] [expr {$x + 1.0}] north]
set x [place_row [ports_of {best_*}] [expr {$x + 1.0}] north]
set x [place_row [ports_of {coarse_* ctu_release*}] [expr {$x + 1.0}] north]

# Centre the CTU words over the CTU buffers and the reference words over the windows and slice
set x [place_centred [ports_of cmd_*] [expr {([macro_centre [lindex $row_macros 0]] + [macro_centre [lindex $row_macros 1]]) / 2}] $x north]
set x [place_centred [ports_of refw_*] [expr {([macro_centre [lindex $row_macros 2]] + [macro_centre [lindex $row_macros 5]]) / 2}] $x north]
if {$x > $die_width - 1.0} {
    error "north edge pins run past the corner"
}

# Spread the chains over the mouths of the three pin channels on the south edge, each chain's
# input beside its output, and the test controls in the middle
set chains [llength [ports_of scan_in*]]
set scan_pins {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set middle [expr {[llength $scan_pins] / 2}]
set scan_pins [linsert $scan_pins $middle scan_en test_mode]
set per_channel [expr {int(ceil([llength $scan_pins] / 3.0))}]
foreach {west east} $row_macros pair {0 1 2} {
    set channel_centre [expr {([macro_centre $west] + [macro_centre $east]) / 2}]
    place_centred [lrange $scan_pins [expr {$pair * $per_channel}] [expr {($pair + 1) * $per_channel - 1}]] $channel_centre 0 south
}

# Check that every signal port has its place
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place"
    }
}
