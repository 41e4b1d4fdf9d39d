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

# Bring the registers on port paths to the mean clock arrival
# The SDC counts port budgets from the registers' mean clock arrival, and sign-off holds each
# register on a port path within 5% of the period of that mean at every corner. The tree is
# built without insertion delay, so registers behind a clock gate come late, by the gate and
# its own subtree, and some near the root come early.

# Clock arrival at a pin at SS, or nothing for a pin that the clock does not reach
proc port_arrival {pin clock} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $clock SS]} {
        return ""
    }
    return [sta::time_sta_ui [dict get $times $clock SS]]
}

# The clock pins of the registers that a port path starts or ends at
proc port_register_clock_pins {clock} {
    set inputs {}
    set outputs {}
    foreach port [get_ports *] {
        if {[regexp {^(clk_|scan_|test_mode|rst_)} [get_full_name $port]]} {
            continue
        }
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    set registers {}
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        dict set registers [file dirname [get_full_name [$path pin]]] 1
    }
    foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        dict set registers [file dirname [get_full_name [lindex [[$path path] pins] 0]]] 1
    }
    set pins {}
    foreach register [dict keys $registers] {
        # A clock gate's enable from a port is a gating check; the gate's registers count instead
        set pin [get_pins -quiet $register/CLK]
        if {[llength $pin] && ![string match ICG* [get_property [get_cells $register] ref_name]]
            && [port_arrival $pin $clock] ne ""} {
            lappend pins $pin
        }
    }
    return $pins
}

# Each port register's offset from the mean, as a list of {offset pin}
proc port_offsets {clock pins} {
    sta::worst_slack_cmd max
    set mean [mean_clock_arrival $clock SS]
    set offsets {}
    foreach pin $pins {
        lappend offsets [list [expr {[port_arrival $pin $clock] - $mean}] $pin]
    }
    return [lsort -real -index 0 $offsets]
}

# The first cell up the tree from a clock pin that is not a buffer or an inverter
proc clock_source_cell {pin} {
    while {1} {
        set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
        if {$driver eq ""} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        if {![regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
            return $cell
        }
        set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
    }
}

# The nets up the tree from a pin, with the clock arrival at each net's driver
proc tree_ancestors {pin clock} {
    set ancestors {}
    while {1} {
        set net [get_nets -of_objects $pin]
        set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
        if {$driver eq ""} {
            return $ancestors
        }
        set arrival [port_arrival $driver $clock]
        if {$arrival eq ""} {
            return $ancestors
        }
        lappend ancestors [list $net $arrival]
        set cell [get_cells -of_objects $driver]
        if {![regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
            return $ancestors
        }
        set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
    }
}

# The register clock pins below a clock net, through the tree's buffers and inverters
proc registers_below {net} {
    set pins {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
            lappend pins {*}[registers_below [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
        } elseif {[get_property $load is_register_clock]} {
            lappend pins $load
        }
    }
    return $pins
}

# Feed each of the top's clock gates whose registers come late from an earlier node of the tree
# Each gate and the subtree below it put its registers 25 to 120 ps behind the free ones after
# the tree, more once the clock wires were routed: u_selector's gated cost registers launched
# 278 ps after the ungated registers that they feed, and missed setup by 265 ps at global route.
# The engines' own gates are balanced by the engine delays below.
proc balance_clock_gates {clock limit} {
    set gates {}
    foreach gate [get_cells -quiet -hier * -filter "ref_name =~ ICG*"] {
        if {![string match u_engine_clock* [get_full_name $gate]]} {
            lappend gates $gate
        }
    }
    set moved 0
    for {set round 0} {$round < 4} {incr round} {
        sta::worst_slack_cmd max
        set mean [mean_clock_arrival $clock SS]
        set late {}
        foreach gate $gates {
            set output [get_nets -quiet -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
            if {$output eq ""} {
                continue
            }
            set times {}
            foreach pin [registers_below $output] {
                set time [port_arrival $pin $clock]
                if {$time ne ""} {
                    lappend times $time
                }
            }
            if {[llength $times] && [tcl::mathop::+ {*}$times] / [llength $times] - $mean > $limit} {
                lappend late $gate
            }
        }
        if {![llength $late]} {
            break
        }
        foreach gate $late {
            set clock_pin [get_pins [get_full_name $gate]/CLK]
            set ancestor [lindex [tree_ancestors $clock_pin $clock] 1 0]
            if {$ancestor ne ""} {
                set iterm [sta::sta_to_db_pin $clock_pin]
                $iterm disconnect
                $iterm connect [sta::sta_to_db_net $ancestor]
                incr moved
            }
        }
        puts "Round $round: [llength $late] clock gates of $clock with registers late by over $limit ps on average, each fed a node earlier"
        estimate_parasitics -placement
    }
    puts "Clock gates of $clock: $moved moves"
}

proc report_port_offsets {clock pins label} {
    set offsets [port_offsets $clock $pins]
    set beyond [llength [lsearch -all -inline -regexp [lmap o $offsets {expr {abs([lindex $o 0]) > 47.0 ? 1 : 0}}] 1]]
    puts [format "%s: %d port registers of %s, from %+.1f to %+.1f ps of the mean, %d beyond 47 ps" $label \
        [llength $offsets] $clock [lindex $offsets 0 0] [lindex $offsets end 0] $beyond]
}

proc balance_port_registers {clock limit} {
    global clock_buffer vt_tag
    set pins [port_register_clock_pins $clock]
    report_port_offsets $clock $pins "Before balancing"

    # Feed each clock gate whose port registers come late from an earlier node of the tree, a
    # node at a time, since the longer wire and the mean's own move take back part of each step
    set moved [dict create]
    for {set round 0} {$round < 4} {incr round} {
        set late [dict create]
        foreach offset [port_offsets $clock $pins] {
            lassign $offset value pin
            if {$value > $limit} {
                set gate [clock_source_cell $pin]
                if {$gate ne "" && [string match ICG* [get_property $gate ref_name]]} {
                    dict lappend late [get_full_name $gate] $value
                }
            }
        }
        if {![dict size $late]} {
            break
        }
        dict for {gate values} $late {
            set clock_pin [get_pins $gate/CLK]
            set ancestor [lindex [tree_ancestors $clock_pin $clock] 1 0]
            if {$ancestor eq ""} {
                continue
            }
            set iterm [sta::sta_to_db_pin $clock_pin]
            $iterm disconnect
            $iterm connect [sta::sta_to_db_net $ancestor]
            dict incr moved $gate
            puts [format "Round %d: clock gate %s with %d port registers up to %+.0f ps late, now fed from %s" \
                $round $gate [llength $values] [tcl::mathfunc::max {*}$values] [get_full_name $ancestor]]
        }
        estimate_parasitics -placement
    }

    # Delay the early port registers on each leaf net, a buffer at a time
    for {set round 0} {$round < 3} {incr round} {
        set early [dict create]
        foreach offset [port_offsets $clock $pins] {
            lassign $offset value pin
            if {$value < -$limit} {
                dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
            }
        }
        if {![dict size $early]} {
            break
        }
        set index 0
        dict for {net loads} $early {
            set x 0
            set y 0
            foreach load $loads {
                lassign [[sta::sta_to_db_pin $load] getAvgXY] ok load_x load_y
                set x [expr {$x + $load_x}]
                set y [expr {$y + $load_y}]
            }
            set count [llength $loads]
            insert_buffer -buffer_cell ${clock_buffer}_$vt_tag -net $net -load_pins $loads \
                -buffer_name port_clock_delay${round}_$index \
                -location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
            incr index
        }
        puts "Round $round: delayed the early port registers of $index leaf nets by a buffer"
        estimate_parasitics -placement
    }
    report_port_offsets $clock $pins "After balancing"
}

# Balance the registers on port paths of both clocks, then the engines against the new mean
# 30 ps at SS leaves 17 ps of the 47 ps window for the other corners and the routed wires.
balance_clock_gates clk_core 20.0
balance_clock_gates clk_fabric 20.0
balance_port_registers clk_core 30.0
balance_port_registers clk_fabric 30.0
set top_mean [mean_clock_arrival clk_core SS]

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

# Remove the tree's buffers that the balancing left without a load
# Feeding a clock gate from an earlier node can take the last load off a leaf buffer. Four such
# buffers stayed in run 019's routed top, each driving a net with no wire, so sign-off had no
# parasitics for them and the layout check could not time the tree.
set block [ord::get_db_block]
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]] && ![string match *_clock_delay* [$inst getName]]} {
            continue
        }
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [set net [$output getNet]] eq "NULL"} {
            continue
        }
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            set net_name [$net getName]
            delete_instance [get_cells [$inst getName]]
            delete_net [get_nets $net_name]
            incr removed
            set found 1
        }
    }
}
puts "Removed $removed clock buffers without a load"

# Repair the nets that switch only in the test modes
# Case analysis holds test_mode and scan_en at 0 in the flow, so the enables of the shift-clock
# gates were never repaired: 148 fF on u_shift_clocks.u_phase1.enable in shift at sign-off
# (run 015), against 46 fF.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Take the tree's non-default rules off
# The global router's incremental mode stopped in the repair after global routing with an edge
# usage of 65535 (GRT-0229) while the tree's nets carried their rule, and went past that point
# without it (run 014). The tree is estimated on M5 and routed on M4 to M7 by the layer limits.
set rules 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr rules
    }
}
puts "Took the non-default rule off $rules nets of the tree"

