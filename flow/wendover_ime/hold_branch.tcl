# Hold repair on the early branch of a path
#
# repair_timing -hold delays a failing endpoint at its own pin. Where a late path and an early
# one meet in the last gate before the endpoint, the endpoint's setup slack is too small for the
# delay that hold needs, and the repair stops there, leaving much of the rest unrepaired as
# well. This procedure walks each failing hold path back from its endpoint to the
# nearest input pin whose own setup slack covers the delay, and puts a chain of buffers ahead of
# that pin alone (insert_buffer -load_pins), so that only the early branch is delayed.
#
# The tree stage runs it ahead of its own repairs, which take the rest. An endpoint whose own pin
# has setup room for the delay is left to repair_timing; one with no such pin on its path is
# reported and left.

# Setup slack lost at the slow corner for each picosecond of hold gained at the fast one
set ::hold_branch_ratio 2.0

proc hold_branch_repair {hold_margin setup_margin buffer_cell estimate {max_endpoints 500} {rounds 6}} {
    global hold_branch_ratio
    set inserted 0
    for {set round 0} {$round < $rounds} {incr round} {
        set ends [find_timing_paths -path_delay min -group_path_count $max_endpoints \
            -endpoint_path_count 1 -slack_max [expr {$hold_margin - 0.5}]]
        if {[llength $ends] == 0} {
            break
        }
        # Choose every pin first: a change to the netlist invalidates the paths found
        set plan {}
        set done_pins {}
        # Read the paths into names first: a slack query on a pin frees the paths found
        set found {}
        foreach end $ends {
            # The path's pins run from the endpoint back to the clock source
            lappend found [list [sta::time_sta_ui [$end slack]] \
                [lmap pin [[$end path] pins] {get_full_name $pin}]]
        }
        foreach entry $found {
            lassign $entry slack path_names
            set need [expr {$hold_margin - $slack}]
            # A path from an input port ends at the port, which is not a pin
            set path_pins [lmap name $path_names {get_pins -quiet $name}]
            # An endpoint with setup room for the delay is left to repair_timing
            set end_pin [lindex $path_pins 0]
            set end_name [lindex $path_names 0]
            if {$end_pin eq ""} {
                continue
            }
            if {[get_property $end_pin slack_max] - $hold_branch_ratio * $need >= $setup_margin} {
                continue
            }
            # From the endpoint back to the launching register: the nearest load pin with setup
            # room for the delay
            set chosen ""
            foreach pin [lrange $path_pins 1 end] {
                if {$pin eq "" || [get_property $pin is_register_clock]} {
                    break
                }
                if {[get_property $pin direction] ne "input"} {
                    continue
                }
                if {[get_property $pin slack_max] - $hold_branch_ratio * $need >= $setup_margin} {
                    set chosen $pin
                    break
                }
            }
            if {$chosen eq ""} {
                puts [format "Hold branch: no pin with setup room on the path to %s (%.1f ps)" \
                    $end_name $slack]
                flush stdout
                continue
            }
            # Every early input of the chosen cell takes the same delay, so that a gate whose
            # inputs all arrive early is mended in one round
            foreach pin [get_pins -of_objects [get_cells -of_objects $chosen] -filter "direction == input"] {
                set name [get_full_name $pin]
                if {[lsearch -exact $done_pins $name] >= 0} {
                    continue
                }
                set setup_slack [get_property $pin slack_max]
                set hold_slack [get_property $pin slack_min]
                if {$hold_slack < $hold_margin && $setup_slack - $hold_branch_ratio * $need >= $setup_margin} {
                    lappend done_pins $name
                    lappend plan [list $name $end_name $slack [expr {min($need, $hold_margin - $hold_slack)}] $setup_slack]
                }
            }
        }
        set round_inserted 0
        foreach entry $plan {
            lassign $entry name end_name slack need setup_slack
            # Buffers at about 12 ps each at the fast corner, counted again next round
            set count [expr {max(1, int(ceil($need / 12.0)))}]
            set pin [get_pins $name]
            set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
            set x [ord::dbu_to_microns [lindex $location 0]]
            set y [ord::dbu_to_microns [lindex $location 1]]
            for {set k 0} {$k < $count} {incr k} {
                set index [llength [get_cells -quiet hold_branch_*]]
                insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] -location [list $x $y] \
                    -buffer_name hold_branch_$index -net_name hold_branch_net_$index
                incr round_inserted
            }
            puts [format "Hold branch: %d buffers ahead of %s for %s (%.1f ps hold, %.1f ps setup there)" \
                $count $name $end_name $slack $setup_slack]
            flush stdout
        }
        incr inserted $round_inserted
        if {$round_inserted == 0} {
            break
        }
        estimate_parasitics $estimate
    }
    puts "Hold branch: $inserted buffers"; flush stdout
    return $inserted
}
