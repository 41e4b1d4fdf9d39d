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

# The clock pins below a net, through the tree's buffers, inverters and clock gates
proc clock_sinks_below {net} {
    set pins {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set ref [get_property $cell ref_name]
        if {[regexp {^(BUF|INV|ICG)} $ref]} {
            set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            if {$output ne ""} {
                lappend pins {*}[clock_sinks_below $output]
            }
        } elseif {[get_property $load is_register_clock]} {
            lappend pins $load
        }
    }
    return $pins
}

# The roots of the top's clock groups: the output nets of the group muxes and of the tree's clones
# of them, each with its clock
proc group_roots {} {
    set roots {}
    foreach mux [get_cells -quiet {*u_core_group*.u_cell *u_fabric_group*.u_cell}] {
        set clock [expr {[string match *fabric* [get_full_name $mux]] ? "clk_fabric" : "clk_core"}]
        lappend roots [list [get_nets -of_objects [get_pins -of_objects $mux -filter "direction == output"]] $clock]
    }
    return $roots
}

# The mean clock arrival at SS of the registers below a root
# A root that clocks registers on port paths is measured at those alone, since sign-off holds each
# of them within 47 ps of the mean and only the early ones can be delayed after. Measured at all
# its registers, group 0's root put the decoder's held-data registers, three buffers below their
# gate, up to 82 ps after the mean, with 128 of the 196 port registers of clk_core outside the
# window; measured at its port registers, 23 (the middle of their range: 103; the latest less
# 40 ps: 66, on the placed top of run 019 and the same engine views).
proc root_mean {net clock} {
    set times {}
    set port_times {}
    foreach pin [clock_sinks_below $net] {
        set time [arrival_at_clock $pin $clock]
        if {$time ne ""} {
            lappend times $time
            if {[dict exists $::port_pins [get_full_name $pin]]} {
                lappend port_times $time
            }
        }
    }
    if {[llength $port_times]} {
        set times $port_times
    }
    if {![llength $times]} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc arrival_at_clock {pin clock} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $clock SS]} {
        return ""
    }
    return [sta::time_sta_ui [dict get $times $clock SS]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set top_mean [mean_clock_arrival clk_core SS]
set arrivals [engine_arrivals]
puts [format "Top registers' mean clock arrival at SS %.1f ps; engine registers %s ps (latency %.1f ps)" \
    $top_mean [lmap arrival $arrivals {format %.0f $arrival}] $engine_latency]

# Bring every group root's registers to one mean arrival for each clock
# The tree is built without insertion delay, so each group mux and each clone of it that the tree
# builder makes has a tree of its own, balanced against no other: on run 019's routed top the
# means of the core roots' registers ranged from 944 to 1,279 ps at SS, and func setup missed by
# 193.1 ps from a register of group 2 (launched at 1,416 ps) to one of group 1. Each root waits
# with delay buffers at its mux until its mean reaches the latest root's, and for clk_core the
# latest engine's registers too, since an engine can only be delayed to the top's mean below.
# The target is fixed from the first measure, and each root takes the whole buffers nearest to its
# shortfall (a buffer there is about 23 ps at SS), so that no root overshoots and raises it.
proc balance_group_roots {} {
    set targets ""
    for {set round 0} {$round < 4} {incr round} {
        sta::worst_slack_cmd max
        set means {}
        set latest [dict create clk_core [tcl::mathfunc::max {*}[engine_arrivals]] clk_fabric 0.0]
        foreach root [group_roots] {
            lassign $root net clock
            set mean [root_mean $net $clock]
            if {$mean eq ""} {
                continue
            }
            lappend means [list $net $clock $mean]
            dict set latest $clock [expr {max([dict get $latest $clock], $mean)}]
        }
        if {$targets eq ""} {
            set targets $latest
            puts "Group root targets at SS: $targets ps"
        }
        set added 0
        foreach entry $means {
            lassign $entry net clock mean
            set short [expr {[dict get $targets $clock] - $mean}]
            puts [format "Round %d: root %s (%s) mean %.1f ps, %.1f ps before the target" $round \
                [get_full_name $net] $clock $mean $short]
            set count [expr {int(round($short / 23.0))}]
            for {set index 0} {$index < $count} {incr index} {
                delay_net $net group_clock_delay${round}_[llength [get_cells -quiet group_clock_delay*]]
                incr added
            }
        }
        if {!$added} {
            break
        }
        estimate_parasitics -placement
    }
}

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
# A gate or a leaf buffer is moved only to a node whose driver stands within 80 um of it
# Run 019 moved the eight clock gates of refill slice 2 onto a node of group 2's tree 210 um away:
# their clock pins read 0.55 ns of slew at TT, and the node's 76 fF load made the whole subtree
# below it 111 ps later.
set gate_move_reach 80.0
proc driver_distance {net pin} {
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] ok x0 y0
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x1 y1
    return [ord::dbu_to_microns [expr {abs($x0 - $x1) + abs($y0 - $y1)}]]
}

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
            if {$ancestor ne "" && [driver_distance $ancestor $clock_pin] <= $::gate_move_reach} {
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

# The clock pin to feed from an earlier node for a late register, with that node's net: the pin of
# the clock gate that the register hangs below, where that node lies within reach
proc earlier_feed {pin clock} {
    set gate [clock_source_cell $pin]
    if {$gate ne "" && [string match ICG* [get_property $gate ref_name]]} {
        set gate_pin [get_pins [get_full_name $gate]/CLK]
        set ancestor [lindex [tree_ancestors $gate_pin $clock] 1 0]
        if {$ancestor ne "" && [driver_distance $ancestor $gate_pin] <= $::gate_move_reach} {
            return [list [get_full_name $gate_pin] [get_full_name $ancestor]]
        }
    }
    return ""
}

proc balance_port_registers {clock limit} {
    global clock_buffer vt_tag
    set pins [port_register_clock_pins $clock]
    report_port_offsets $clock $pins "Before balancing"

    # Feed each clock gate whose port registers come late from an earlier node of the tree, a
    # node at a time, since the longer wire and the mean's own move take back part of each step.
    set moved [dict create]
    for {set round 0} {$round < 4} {incr round} {
        set late [dict create]
        foreach offset [port_offsets $clock $pins] {
            lassign $offset value pin
            if {$value > $limit} {
                set move [earlier_feed $pin $clock]
                if {$move ne ""} {
                    lassign $move cell_pin ancestor
                    if {![dict exists $late $cell_pin] || [lindex [dict get $late $cell_pin] 1] < $value} {
                        dict set late $cell_pin [list $ancestor $value]
                    }
                }
            }
        }
        if {![dict size $late]} {
            break
        }
        dict for {cell_pin entry} $late {
            lassign $entry ancestor value
            set iterm [sta::sta_to_db_pin [get_pins $cell_pin]]
            $iterm disconnect
            $iterm connect [sta::sta_to_db_net [get_nets $ancestor]]
            dict incr moved $cell_pin
            puts [format "Round %d: clock pin %s, with port registers up to %+.0f ps late, now fed from %s" \
                $round $cell_pin $value $ancestor]
        }
        estimate_parasitics -placement
    }

    # Delay the early port registers on each leaf net, a buffer at a time
    for {set round 0} {$round < 5} {incr round} {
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

# Take delay buffers off a group root whose port registers stand late of the clock's mean
# The group roots are delayed to the latest root's mean first; the clock gates fed earlier after
# that pull the clock's mean forward, so a root that holds only port registers ends late of it:
# the formatter's root put its 66 port registers 52.9 ps after the mean of clk_core on run 020's
# tree, and sign-off read port skew 51.4 ps at SS against 47.15 ps there. Each such root gives up
# the delay buffer nearest its mux, one a round, while its port registers' mean lies more than
# the limit after the clock's. On run 020's tree database at a limit of 15 ps, three buffers put
# the formatter's at +16.4 ps and a fourth group 0's at about 0, and every port register of
# clk_core then stood within -27.8 to +16.6 ps of the mean (before: -15.0 to +57.5 ps).
proc trim_port_roots {clock limit} {
    set removed 0
    for {set round 0} {$round < 6} {incr round} {
        sta::worst_slack_cmd max
        set mean [mean_clock_arrival $clock SS]
        set trimmed 0
        foreach root [group_roots] {
            lassign $root net root_clock
            if {$root_clock ne $clock} {
                continue
            }
            set times {}
            foreach pin [clock_sinks_below $net] {
                if {[dict exists $::port_pins [get_full_name $pin]]} {
                    set time [arrival_at_clock $pin $clock]
                    if {$time ne ""} {
                        lappend times $time
                    }
                }
            }
            if {![llength $times]} {
                continue
            }
            set late [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
            if {$late <= $limit} {
                continue
            }
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            if {[llength $loads] != 1} {
                continue
            }
            set buffer [get_cells -of_objects $loads]
            set buffer_name [get_full_name $buffer]
            if {![string match *group_clock_delay* $buffer_name]} {
                continue
            }
            set output [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
            set output_name [get_full_name $output]
            set db_net [sta::sta_to_db_net $net]
            foreach load [get_pins -of_objects $output -filter "direction == input"] {
                set iterm [sta::sta_to_db_pin $load]
                $iterm disconnect
                $iterm connect $db_net
            }
            delete_instance $buffer
            delete_net [get_nets $output_name]
            puts [format "Round %d: root %s's %d port registers %+.1f ps of the mean of %s, took off %s" \
                $round [get_full_name $net] [llength $times] $late $clock $buffer_name]
            incr trimmed
            incr removed
        }
        if {!$trimmed} {
            break
        }
        estimate_parasitics -placement
    }
    puts "Port roots of $clock: $removed delay buffers taken off"
}

# Balance the group roots, then the registers on port paths of both clocks, then the engines
# against the new mean
set port_pins [dict create]
foreach clock {clk_core clk_fabric} {
    foreach pin [port_register_clock_pins $clock] {
        dict set port_pins [get_full_name $pin] 1
    }
}
balance_group_roots
set top_mean [mean_clock_arrival clk_core SS]
puts [format "Group roots balanced, top registers' mean arrival %.1f ps" $top_mean]

# 30 ps at SS leaves 17 ps of the 47 ps window for the other corners and the routed wires.
balance_clock_gates clk_core 20.0
balance_clock_gates clk_fabric 20.0
# A root whose port registers average 25 ps late keeps 22 ps of the window for their spread.
trim_port_roots clk_core 25.0
trim_port_roots clk_fabric 25.0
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

# Give the far registers of a leaf net a buffer of their own beside them
# The tree builder's clusters reach far along the spine in places: on run 020's tree a leaf
# buffer drove engine_middle[16]_reg 113 um away and seven registers beside itself, and that pin
# read 133.6 ps of slew at TT at sign-off against 60 ps, with 23 more over the limit on such
# nets. The far registers of each net that clocks a register, grouped within 25 um of each
# other, hang on a buffer at their centre, driven from that net; their arrival moves by about a
# buffer less the long wire's delay.
set leaf_reach 40.0
proc split_far_leaves {reach} {
    global clock_buffer vt_tag
    set split 0
    set moved 0
    set names [dict create]
    foreach pin [all_registers -clock_pins] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            dict set names [get_full_name $net] 1
        }
    }
    foreach name [dict keys $names] {
        set net [get_nets $name]
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
        if {$driver eq ""} {
            continue
        }
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] ok x0 y0
        set far {}
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {![get_property $load is_register_clock]} {
                continue
            }
            lassign [[sta::sta_to_db_pin $load] getAvgXY] ok x y
            if {[ord::dbu_to_microns [expr {abs($x - $x0) + abs($y - $y0)}]] > $reach} {
                lappend far [list $load $x $y]
            }
        }
        set index 0
        while {[llength $far]} {
            lassign [lindex $far 0] first fx fy
            set group {}
            set rest {}
            foreach entry $far {
                lassign $entry load x y
                if {[ord::dbu_to_microns [expr {abs($x - $fx) + abs($y - $fy)}]] <= 25.0} {
                    lappend group $entry
                } else {
                    lappend rest $entry
                }
            }
            set far $rest
            set sx 0
            set sy 0
            foreach entry $group {
                set sx [expr {$sx + [lindex $entry 1]}]
                set sy [expr {$sy + [lindex $entry 2]}]
            }
            set count [llength $group]
            insert_buffer -buffer_cell ${clock_buffer}_$vt_tag -net $net -load_pins [lmap entry $group {lindex $entry 0}] \
                -buffer_name far_leaf_${::far_leaf_round}_[incr split] \
                -location [list [ord::dbu_to_microns [expr {$sx / $count}]] [ord::dbu_to_microns [expr {$sy / $count}]]]
            incr moved $count
            incr index
        }
    }
    puts "Far leaves: $moved registers more than $reach um from their leaf buffer now hang on $split buffers of their own"
}
set far_leaf_round 0
split_far_leaves $leaf_reach
estimate_parasitics -placement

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

# Buffer the clock wires that the balancing made long
estimate_parasitics -placement
repair_clock_nets

# The far registers again, on every net that clocks a register
# On run 021's tree the pass above looked at the tree builder's leaf nets only, and the buffers
# that repair_clock_nets then put on the clock's trunk left the phase counter's two registers
# 144.5 and 69.1 um from the buffer that drives them: scan_phase[0]_reg/CLK read 130.1 ps of
# slew at TT at sign-off against 60 ps.
set far_leaf_round 1
split_far_leaves $leaf_reach
estimate_parasitics -placement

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


# Delay the early branches of hold paths whose endpoint has no setup room
# Group 2's clock reaches the refill FIFO's slice in the hub through a branch that ends about
# 330 um west of its root, so the slice's entry clock gates are clocked 209 ps after the group 0
# registers that drive their enables (scratch STA at FF on the tree stage's database at 1ad4bdb).
# Each enable is an AND of the early write address and the late request-builder output, with
# 105 ps of setup slack at SS at the gate, so repair_timing -hold could not delay the enable at
# the gate and stopped there (-141.0 ps after the tree, -127.2 ps after global routing). The
# early inputs of those AND gates are delayed here, ahead of the tree stage's repairs.
source $::env(LEVEL_DIR)/hold_branch.tcl
hold_branch_repair $hold_margin $setup_margin BUFx2_ASAP7_75t_R -placement
