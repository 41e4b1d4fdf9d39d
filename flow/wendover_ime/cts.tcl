# wendover_ime engine clock balance

# Read the engine's own latency
set channel [open build/ime_engine/$::env(BLOCK_VIEWS)/ime_engine_SS.latency]
set engine_latency [string trim [read $channel]]
close $channel

# Measure the clock arrival at a pin at SS
proc arrival_at {pin} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [sta::time_sta_ui [dict get $times clk_core SS]]
}

# Find when each engine's registers are clocked
proc engine_arrivals {} {
    global engine_latency
    set arrivals {}
    foreach engine {0 1 2 3 4 5 6 7} {
        lappend arrivals [expr {[arrival_at [get_pins u_engine$engine/clk]] + $engine_latency}]
    }
    return $arrivals
}

# Put one buffer ahead of every load of a net
proc delay_net {net name} {
    global clock_buffer vt_tag
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    set location [lrange [[sta::sta_to_db_pin $driver] getAvgXY] 1 2]
    insert_buffer -buffer_cell ${clock_buffer}_$vt_tag -net $net -buffer_name $name \
        -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set top_mean [mean_clock_arrival clk_core SS]
set arrivals [engine_arrivals]
puts [format "Top registers' mean clock arrival at SS %.1f ps; engine registers %s ps (latency %.1f ps)" \
    $top_mean [lmap arrival $arrivals {format %.0f $arrival}] $engine_latency]

# Delay the top's core groups until the latest engine leads them by less than a buffer
# The engines' own trees put their registers behind the top's, and only the top's group roots can wait.
set group_muxes [lsort [get_cells -quiet {*u_core_group*.u_cell}]]
set added 0
while {[tcl::mathfunc::max {*}$arrivals] - $top_mean > 20.0 && $added < 12} {
    foreach mux $group_muxes {
        set net [get_nets -of_objects [get_pins -of_objects $mux -filter "direction == output"]]
        delay_net $net group_clock_delay${added}_[llength [get_cells -quiet group_clock_delay*]]
    }
    incr added
    estimate_parasitics -placement
    set top_mean [mean_clock_arrival clk_core SS]
    set arrivals [engine_arrivals]
}
puts [format "Core groups: %d delay buffers each, mean arrival %.1f ps" $added $top_mean]

# Delay each engine that leads the top's mean by more than half a buffer
foreach engine {0 1 2 3 4 5 6 7} {
    set pin [get_pins u_engine$engine/clk]
    set added 0
    while {1} {
        set lead [expr {$top_mean - [arrival_at $pin] - $engine_latency}]
        if {$lead < 10.0 || $added == 20} {
            break
        }
        delay_net [get_nets -of_objects $pin] engine${engine}_clock_delay$added
        incr added
        estimate_parasitics -placement
    }
    puts [format "Engine %d: %d delay buffers, registers %+.1f ps from the top's mean" $engine $added [expr {-$lead}]]
}
