# wendover_ime hold repair in shift mode, after the clock tree
# The flow's stages time the functional constraints, with scan_en free for hold. In shift every
# register runs on the shift clock of its phase, from a phase gate or one of the tree's clones of
# it, and chains cross clock groups and enter the engines through lockup latches, so those hold
# checks differ from any in func: run 015's routed top missed hold in shift by 46.9 ps at
# scan_out[172] and by 33.6 ps at u_selector.g_hold[5].u_gate.enable_reg/SI at SS, with nothing
# in the flow to repair them. This session reads the tree's database with the shift constraints
# (make passes them as SDC), repairs hold at both corners, gives the tree's and the repairs'
# clones tie cells of their own, and saves the database again.

# Repair each corner in a session of its own
# The shift clocks are generated clocks, and with two corners loaded their latency mixes them: on
# run 016's tree a session with SS and FF read -450.0 ps at u_merge0.taken_x[3]_reg at SS, one
# with SS alone -199.9 ps, and sign-off -164.0 ps on the routed top. make passes both corners.
if {[llength $::env(CORNERS)] > 1} {
    foreach corner $::env(CORNERS) {
        puts "Shift hold repair at $corner, in a session of its own"
        exec env CORNERS=$corner openroad -no_init -no_splash -exit $::env(LEVEL_DIR)/cts_shift.tcl >@ stdout 2>@ stderr
    }
    exit
}

source flow/scripts/setup.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
source flow/scripts/constrain.tcl
# Clock wires are estimated on the tree's layer, as in the tree's own session. The platform's
# estimate, nearly three times M5's resistance, makes the top's long clock paths late against the
# engines' short ones: on run 016's tree (SS and FF loaded) the worst shift hold read -611.2 ps
# with it and -512.2 ps with M5's.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Time the gated registers and the engines as sign-off does
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so with scan_en at 1 the
# engines and the registers behind the top's own clock gates had no clock in this session: it
# read +6.1 ps on run 016's routed top, where sign-off read -164.0 ps at u_merge0.taken_x[3]_reg
# (an engine output) and -291.6 ps at scan_out[63]. scan_en is left free, and the select of the
# clock-group muxes (shifting, test_mode and scan_en) is held at 1 in its place, so that every
# register stays on its shift clock. The same session then reads -164.0 ps at u_merge0, and
# -483.7 ps at scan_out[63], whose output budget in the flow's constraints is stricter than
# sign-off's.
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins -of_objects [get_nets shifting] -filter "direction == output"]


proc shift_hold {label} {
    puts "Shift hold $label"
    report_worst_slack -min
    report_tns -min
    foreach corner $::corners {
        puts "Worst shift hold paths at $corner"
        report_checks -path_delay min -scenes $corner -group_path_count 5 -format end
    }
}
shift_hold "before balancing"

# Balance the shift clocks where data crosses between trees on one phase
# In shift each core group mux, fabric group mux and engine clock mux takes its phase's shift
# clock, so functional paths between them are paths on one clock, whose hold sign-off times at
# the scan flops' D pins. Only the core roots carry the delay that func needs (to the engines'
# registers), so the fabric groups' trees and the engines stood up to 343 ps before the core
# groups' on the same phase (run 020's routed top: shift hold -236.3 ps at SS). Left to the hold
# repair, those checks took up to twelve hold buffers on a functional path (func setup -448.5 ps
# at global route, run 020's first tree). Here each mux's shift clock input waits with delay
# buffers until its registers' mean arrival meets that of the latest tree on its phase; the
# functional clock inputs are untouched. On run 020's tree database at SS this took 96 buffers and
# shift hold from -214.6 ps to +1.0 ps before any hold repair.
proc shift_arrivals {pin} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set out {}
    dict for {clock corners} $times {
        if {[string match shift_clk* $clock] && [dict exists $corners SS]} {
            dict set out $clock [sta::time_sta_ui [dict get $corners SS]]
        }
    }
    return $out
}
proc shift_sinks_below {net} {
    set pins {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[regexp {^(BUF|INV|ICG)} [get_property $cell ref_name]]} {
            set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            if {$output ne ""} {
                lappend pins {*}[shift_sinks_below $output]
            }
        } elseif {[get_property $load is_register_clock]} {
            lappend pins $load
        }
    }
    return $pins
}
# The phase and mean shift clock arrival of the registers that a mux clocks, or nothing
proc shift_tree_mean {mux} {
    if {[string match u_engine_clock* [get_full_name $mux]]} {
        regexp {u_engine_clock([0-9])} [get_full_name $mux] -> engine
        set times [shift_arrivals [get_pins u_engine$engine/clk]]
        if {[dict size $times] != 1} {
            return ""
        }
        dict for {clock time} $times {
            return [list $clock [expr {$time + $::engine_latency}]]
        }
    }
    set net [get_nets -of_objects [get_pins -of_objects $mux -filter "direction == output"]]
    set sum 0.0
    set count 0
    foreach pin [shift_sinks_below $net] {
        set times [shift_arrivals $pin]
        if {[dict size $times] == 1} {
            dict for {clock time} $times {
                set sum [expr {$sum + $time}]
                incr count
            }
        }
    }
    if {!$count} {
        return ""
    }
    return [list $clock [expr {$sum / $count}]]
}
proc balance_shift_clocks {} {
    global clock_buffer vt_tag
    sta::worst_slack_cmd min
    set muxes [get_cells {*u_core_group*.u_cell *u_fabric_group*.u_cell u_engine_clock*.u_mux.u_cell}]
    set means {}
    set latest [dict create]
    foreach mux $muxes {
        set mean [shift_tree_mean $mux]
        if {$mean eq ""} {
            continue
        }
        lassign $mean clock time
        lappend means [list $mux $clock $time]
        if {![dict exists $latest $clock] || [dict get $latest $clock] < $time} {
            dict set latest $clock $time
        }
    }
    set added 0
    foreach entry $means {
        lassign $entry mux clock time
        set short [expr {[dict get $latest $clock] - $time}]
        set count [expr {int(round($short / 23.0))}]
        puts [format "%s on %s: registers at %.1f ps, %.1f ps before the latest, %d delay buffers" \
            [get_full_name $mux] $clock $time $short $count]
        set input ""
        foreach pin [get_pins -of_objects $mux -filter "direction == input"] {
            if {[dict size [shift_arrivals $pin]]} {
                set input $pin
            }
        }
        if {$input eq ""} {
            continue
        }
        for {set index 0} {$index < $count} {incr index} {
            lassign [[sta::sta_to_db_pin $input] getAvgXY] ok x y
            insert_buffer -buffer_cell ${clock_buffer}_$vt_tag -load_pins [list $input] \
                -net [get_nets -of_objects $input] -buffer_name shift_clock_delay_$added \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            incr added
        }
    }
    puts "Shift clocks balanced with $added delay buffers"
    estimate_parasitics -placement
}

# The first session, at SS, balances; the second repairs hold on the balanced tree
if {$::corners eq "SS"} {
    set channel [open build/ime_engine/$::env(BLOCK_VIEWS)/ime_engine_SS.latency]
    set engine_latency [string trim [read $channel]]
    close $channel
    balance_shift_clocks
}
shift_hold "before repair"

# The shift period is 2.5 ns, but the buffers also stand on the same paths in func, so the
# repair keeps the setup slack in shift above the difference of the two periods: a path that
# keeps it has setup slack left at the functional period as well, the clocks aside.
# A hold margin of 30 ps took 4,145 buffers at SS and 13,946 more at FF on run 016's tree, where
# 9,005 chain links stood within 30 ps at FF, so the flow's own margin is kept.
set shift_period [get_property [get_clocks clk_core] period]
repair_timing -hold -hold_margin $hold_margin -setup_margin [expr {$shift_period - $clock_period}]

# Give each load of a tie cell a tie cell of its own again, beside it
# The placement stage splits synthesis's tie cells, but the tree's and the repairs' clones of a
# cell share the original's tie: one TIELO cell fed the SE pins of three clones of the phase-3
# gate across the spine, and six phase-gate SE pins read 1.0 to 1.94 ns of slew in shift at
# sign-off (run 016), against 0.32 ns.
set block [ord::get_db_block]
set ties 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output $iterm
        }
    }
    if {$output eq ""} {
        continue
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    # The original tie moves beside the load that keeps it: the tree's clone of the phase-1 gate
    # kept the tie that stood beside the original gate, 660 um away, and its SE pin read 1.57 ns
    # of slew at TT at sign-off (run 019).
    if {[llength $loads]} {
        set box [[[lindex $loads 0] getInst] getBBox]
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus PLACED
    }
    foreach load [lrange $loads 1 end] {
        set tie [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_tree_split$ties"]
        set net [odb::dbNet_create $block "[$inst getName]_tree_split${ties}_net"]
        $load disconnect
        $load connect $net
        [$tie findITerm [[$output getMTerm] getName]] connect $net
        set box [[$load getInst] getBBox]
        $tie setLocation [$box xMin] [$box yMin]
        $tie setPlacementStatus PLACED
        incr ties
    }
}
global_connect
puts "$ties tie cells added, one for each load that shared a tie cell"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
shift_hold "after repair"
report_worst_slack -max
write_db $build/4_cts.odb
