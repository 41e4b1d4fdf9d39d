# wendover_ime last routed ECO: port-register clocks, names, slew and timing on sign-off's budgets
# The fill stage of the top runs this script in place of flow/scripts/fill.tcl. It works on a
# copy of the routed repair's database in $build/eco_last, in sessions of one phase each:
#   extract   the routed repair's database into reports/5_2_eco.spef, with the cut layers'
#             resistance from the platform's wire models (the technology LEF gives the vias
#             none, so the flow's other extractions leave them out)
#   slew      flow/wendover_ime/eco_late.tcl's slew phase, at SS
#   measure   one session for each corner, as sign-off times them: the mean clock arrival of
#             each clock and each port register's offset from it, into reports/measure_CORNER.tcl
#   clocks    delays the port registers that stand early of the mean at every corner, and
#             renames each instance that bears the name of a net
#   timing    func at SS and FF, with the port budgets referred to each corner's own mean:
#             setup repair, then hold repair with scan_en free
#   shift     shift hold repair at FF, then at SS, in a session each, as in eco_late.tcl
#   final_slew  func at SS: reset feeds and setup repair, then the drivers of pins within 10 ps
#             of the slew limit take a larger drive
#   route     eco_late.tcl's route phase: legalizes the new and resized cells and routes the nets
#             that changed
#   patch     eco_last_patch.tcl, where the level has one: an ECO of the last violations of its
#             layout on the routed database
#   routed_extract, vt  (not run) the routed database extracted again, and threshold voltage
#             swaps at SS for setup and slew; the swaps took the swapped cells' nets' wires off
#   fill      flow/scripts/fill.tcl on the result, which becomes $build/5_3_fill.odb
# Each session after the extraction estimates every net from placement and reads the extraction
# over it, so that nets added since are timed with estimated wires.
#
# Why sign-off's budgets need their own sessions: an SDC counts each port budget from the
# register clock pin nearest the mean arrival (at_mean_arrival). Sign-off times one corner a
# session, so at FF it takes the pin nearest the FF mean; a session with SS and FF loaded takes
# the one pin nearest both. The flow's final report, so loaded, read func hold -4.2 ps at FF on
# run 025's final top where sign-off read -38.9 ps (res_ready into res_data). The timing phase
# keeps both corners loaded, so that hold is repaired with setup in view, and moves each budget
# by the distance between its reference pin and that corner's mean: on run 026 it read
# -38.24 ps there before routing and sign-off -38.18 ps after (the pin stood 6.8 ps from the FF
# mean, so that distance alone does not explain the final report's figure).

# The shift SDC loops over its phases in a global variable named phase, so this one has a name
# of its own
set last_phase [expr {[info exists ::env(LAST_PHASE)] ? $::env(LAST_PHASE) : "all"}]

# Run each phase in a session of its own
# LAST_FROM, a phase and its corners such as "shift FF", starts from that phase on the copy that
# an earlier run left, when only later phases have changed.
if {$last_phase eq "all"} {
    set build $::env(BUILD_DIR)
    set sub $build/eco_last
    set from [expr {[info exists ::env(LAST_FROM)] ? $::env(LAST_FROM) : ""}]
    if {$from eq ""} {
        file delete -force $sub
        file mkdir $sub/reports
        file copy $build/5_2_eco.odb $sub/5_2_eco.odb
    }
    set sdc_dir [file dirname $::env(SDC)]
    set level $::env(LEVEL_DIR)
    foreach {name script corners sdc} [list \
            extract eco_last SS func \
            slew eco_late SS func \
            measure eco_last SS func \
            measure eco_last TT func \
            measure eco_last FF func \
            clocks eco_last SS func \
            timing eco_last {SS FF} func \
            shift eco_last FF shift \
            shift eco_last SS shift \
            final_slew eco_last SS func \
            route eco_late SS func] {
        if {$from ne ""} {
            if {"$name $corners" ne $from} {
                puts "Last routed ECO: $name at $corners, left from the earlier run"
                continue
            }
            set from ""
        }
        puts "Last routed ECO: $name at $corners"
        exec env BUILD_DIR=$sub LAST_PHASE=$name LATE_PHASE=$name CORNERS=$corners SDC=$sdc_dir/$sdc.sdc \
            openroad -no_init -no_splash -exit $level/$script.tcl >@ stdout 2>@ stderr
    }
    # A patch of this layout's last violations, where the level has one
    if {$from eq "" && [file exists $level/eco_last_patch.tcl]} {
        puts "Last routed ECO: patch"
        exec env BUILD_DIR=$build CORNERS=SS SDC=$sdc_dir/func.sdc \
            openroad -no_init -no_splash -exit $level/eco_last_patch.tcl >@ stdout 2>@ stderr
    }
    # On the routed wires: threshold voltage swaps alone, which keep every cell's footprint
    # Not run: in this OpenROAD a swapped master's nets lose their detailed wires while the
    # global router listens, and without it the swap stops the session (the vt phase below).
    foreach {name corners} {} {
        if {$from ne ""} {
            if {"$name $corners" ne $from} {
                puts "Last routed ECO: $name at $corners, left from the earlier run"
                continue
            }
            set from ""
        }
        puts "Last routed ECO: $name at $corners"
        exec env BUILD_DIR=$sub LAST_PHASE=$name CORNERS=$corners SDC=$sdc_dir/func.sdc \
            openroad -no_init -no_splash -exit $level/eco_last.tcl >@ stdout 2>@ stderr
    }
    if {$from ne ""} {
        error "No phase $from"
    }
    puts "Last routed ECO: fill"
    exec env BUILD_DIR=$sub CORNERS=SS openroad -no_init -no_splash -exit flow/scripts/fill.tcl >@ stdout 2>@ stderr
    file copy -force $sub/5_3_fill.odb $build/5_3_fill.odb
    exit
}

source flow/scripts/setup.tcl
source flow/scripts/block_type.tcl
set spef $build/reports/5_2_eco.spef
set work $build/reports/5_2_late.odb
set corner [lindex $corners 0]

# Extract the routed repair's wires, vias with their resistance
if {$last_phase in {extract routed_extract}} {
    read_db $build/5_2_eco.odb
    set channel [open $platform/setRC.tcl]
    set cuts 0
    foreach line [split [read $channel] \n] {
        if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kohms]} {
            # The wire models are in kilohms, the database in ohms.
            [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
            incr cuts
        }
    }
    close $channel
    if {$cuts < 8} {
        error "Only $cuts cut layers with a resistance in $platform/setRC.tcl"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    exit
}

# The vt phase works on the routed database, the others on the repair sessions' copy
read_db [expr {$last_phase eq "vt" ? "$build/5_2_eco.odb" : $work}]
set ::clock_tree_built 1
# The wires are read before the constraints, whose port budgets the timing phase measures.
# Every net is first estimated from placement, and the extraction is read over the nets that
# it holds: a net that an earlier session added then has an estimated wire, and so does one
# that a repair here adds or changes. Without the estimate such nets are timed by their pin
# loads alone: on run 026 the hold repair put five buffers on ctu_data[45], whose routed wires
# then took about 205 ps at SS and left setup 41.1 ps short.
source $platform/setRC.tcl
estimate_parasitics -placement
foreach each $corners {
    read_spef -corner $each $spef
}

# The clock arrival at a register clock pin at one corner, in ps: midway between early and late,
# as the SDC's helper measures it
proc arrival_ps {pin clock corner} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $clock $corner]} {
        return ""
    }
    return [sta::time_sta_ui [dict get $times $clock $corner]]
}

# Port budgets referred to each corner's own mean
# Each set_input_delay and set_output_delay with a reference pin is moved by the distance from
# that pin to the mean at the corner whose check it sets: the maximum at SS, the minimum at FF.
# A launch or a hold capture takes the pin's late latency and a setup capture its early one, so
# the distance is derated as the SDC derates cell and net delays.
if {$last_phase eq "timing"} {
    # The shift for one clock, side and corner, measured once: the reference pin is the same
    # for every budget of a clock.
    set ::budget_shifts [dict create]
    proc budget_shift {clock pin corner factor} {
        set key [list $clock [sta::get_full_name $pin] $corner $factor]
        if {![dict exists $::budget_shifts $key]} {
            sta::worst_slack_cmd max
            set mean [mean_clock_arrival $clock $corner]
            set at [arrival_ps $pin $clock $corner]
            if {$at eq ""} {
                error "No $clock arrival at [sta::get_full_name $pin] at $corner"
            }
            dict set ::budget_shifts $key [expr {$factor * ($mean - $at)}]
            puts [format "Budgets of %s at %s: reference pin %s at %.1f ps, mean %.1f ps" $clock $corner \
                [sta::get_full_name $pin] $at $mean]
        }
        return [dict get $::budget_shifts $key]
    }
    proc referred_delay {command args} {
        set clock ""
        set pin ""
        set side ""
        set values {}
        set words {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            switch -- $word {
                -clock { set clock [lindex $args [incr index]]; lappend words -clock $clock }
                -reference_pin { set pin [lindex $args [incr index]]; lappend words -reference_pin $pin }
                -max - -min { set side $word; lappend words $word }
                default { lappend values $word }
            }
        }
        if {$pin ne "" && $side ne "" && [llength $values] == 2} {
            lassign $values delay objects
            if {$side eq "-max"} {
                set corner SS
                set factor [expr {$command eq "set_input_delay" ? 1.05 : 0.95}]
            } else {
                set corner FF
                set factor [expr {$command eq "set_input_delay" ? 0.95 : 1.05}]
            }
            if {[catch {$pin vertices}]} {
                set pin [get_pins $pin]
            }
            set shift [budget_shift [get_name [get_clocks $clock]] $pin $corner $factor]
            set moved [expr {$command eq "set_input_delay" ? $delay + $shift : $delay - $shift}]
            puts [format "%s %s %s: %.1f ps, moved %+.1f ps to the mean at %s" $command $side \
                [get_full_name [lindex $objects 0]] $delay [expr {$moved - $delay}] $corner]
            return [uplevel 1 [list ::last_$command {*}$words $moved $objects]]
        }
        return [uplevel 1 [list ::last_$command {*}$args]]
    }
    rename set_input_delay last_set_input_delay
    rename set_output_delay last_set_output_delay
    proc set_input_delay {args} { return [referred_delay set_input_delay {*}$args] }
    proc set_output_delay {args} { return [referred_delay set_output_delay {*}$args] }
    source flow/scripts/constrain.tcl
    rename set_input_delay {}
    rename set_output_delay {}
    rename last_set_input_delay set_input_delay
    rename last_set_output_delay set_output_delay
} else {
    source flow/scripts/constrain.tcl
}
set block [ord::get_db_block]

# A cell's register clock pin, or nothing for a hardened block or a cell without one
proc register_clock_pin {cell} {
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        return ""
    }
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    return ""
}

# The clock pins of the registers on port paths, with each clock that reaches them
# A register counts where a path from an input port ends at it or a path to an output port
# starts at it; clock gates count their registers instead. Test, clock and reset pins are left
# out, as the tree stage leaves them.
proc port_registers {} {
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
    set found [dict create]
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        set cell [get_cells -quiet -of_objects [$path pin]]
        if {[llength $cell]} {
            dict set found [get_full_name $cell] 1
        }
    }
    # A path's pins run from its endpoint back to the clock's source, so its startpoint is the
    # register clock pin that follows an output pin of the same cell.
    foreach port $outputs {
        foreach path [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 100000] {
            set pins [[$path path] pins]
            for {set index 1} {$index < [llength $pins]} {incr index} {
                set pin [lindex $pins $index]
                if {[get_property $pin is_register_clock] &&
                    [get_full_name [get_cells -of_objects $pin]] eq [get_full_name [get_cells -of_objects [lindex $pins [expr {$index - 1}]]]]} {
                    dict set found [get_full_name [get_cells -of_objects $pin]] 1
                    break
                }
            }
        }
    }
    set pins {}
    foreach name [dict keys $found] {
        set cell [get_cells $name]
        if {[string match ICG* [get_property $cell ref_name]]} {
            continue
        }
        set pin [register_clock_pin $cell]
        if {$pin ne ""} {
            lappend pins $pin
        }
    }
    return $pins
}

# Measure the port registers at one corner
# Writes the mean of each clock and, for each port register, its offset from that mean, its
# setup slack at its outputs (at SS) and its hold slack at its data inputs (at FF).
if {$last_phase eq "measure"} {
    sta::worst_slack_cmd max
    set channel [open $build/reports/measure_$corner.tcl w]
    set means [dict create]
    foreach clock {clk_core clk_fabric} {
        dict set means $clock [mean_clock_arrival $clock]
        puts $channel [list set mean($clock,$corner) [dict get $means $clock]]
    }
    set count 0
    foreach pin [port_registers] {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        foreach clock {clk_core clk_fabric} {
            set at [arrival_ps $pin $clock $corner]
            if {$at eq ""} {
                continue
            }
            puts $channel [list set offset($name,$corner) [expr {$at - [dict get $means $clock]}]]
            puts $channel [list set clock_of($name) $clock]
            incr count
        }
        set setup ""
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            set slack [get_property $out slack_max]
            if {$slack ne "" && ($setup eq "" || $slack < $setup)} {
                set setup $slack
            }
        }
        puts $channel [list set setup_out($name,$corner) $setup]
    }
    close $channel
    puts "Measured $count port registers at $corner"
    exit
}

# The clock gate that drives a clock net through buffers and inverters, or nothing
proc clock_gate_above {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
        if {$driver eq ""} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        set ref [get_property $cell ref_name]
        if {[string match ICG* $ref]} {
            return $cell
        }
        if {![regexp {^(BUF|INV)} $ref]} {
            return ""
        }
        set net [get_nets -of_objects [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]]
    }
    return ""
}

# The names of the registers that a cell's output clocks, through buffers and inverters
proc registers_below_cell {cell} {
    set names {}
    set nets [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set load_cell [get_cells -of_objects $load]
                if {[regexp {^(BUF|INV)} [get_property $load_cell ref_name]]} {
                    lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $load_cell -filter "direction == output"]]
                } elseif {[get_property $load is_register_clock]} {
                    lappend names [get_full_name $load_cell]
                } elseif {![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects \
                        [get_pins -of_objects $load_cell -filter "direction == output"]] -filter "direction == input"]]} {
                    # The tree builder's dummy loads (clkload*) drive nothing
                    continue
                } else {
                    lappend names "(other) [get_full_name $load]"
                }
            }
        }
        set nets $next
    }
    return $names
}

# Rename each instance that bears the name of a net
# A SPEF names nets and instances in one map, so a pin of such an instance reads as a node of
# the net: sign-off found the net scan_tie_lo, named as its tie cell is, with partial
# parasitics on run 025's final top (its reader took the pin scan_tie_lo:L for a node).
proc rename_clashes {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$block findNet $name] ne "NULL"} {
            set new ${name}_cell
            if {[$block findInst $new] ne "NULL" || ![$inst rename $new]} {
                error "Cannot rename instance $name to $new"
            }
            puts "Renamed instance $name to $new, the name of a net"
            incr renamed
        }
    }
    puts "$renamed instances renamed"
}

# A register with an asynchronous clear: in this design only the reset synchronizers have one
proc reset_synchronizer {cell} {
    set master [[sta::sta_to_db_inst $cell] getMaster]
    return [expr {![$master isBlock] && [$master findMTerm RESETN] ne "NULL"}]
}

# The net at the head of the buffer chain that drives a pin
proc chain_head {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
        if {$driver eq ""} {
            break
        }
        set cell [get_cells -of_objects $driver]
        if {![string match BUF* [get_property $cell ref_name]]} {
            break
        }
        set net [get_nets -of_objects [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]]
    }
    return $net
}

# Take out the buffers that a net's last load leaves without a load, up its chain
# A net with its driver alone would stop the detailed router (DRT-0222, a pin that no guide
# visits).
proc take_out_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set inst [[lindex [$net getITerms] 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            break
        }
        set above [[$inst findITerm A] getNet]
        puts "[$inst getName]: no load left, taken out"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $above
    }
}

# Feed the gates of a register's output ports from the head of their buffer chains
# ctu_ready is the decoder's ready register gated by the core reset, which the AND gate took from
# a leaf of the reset tree: on run 026 that leaf's chain ran from the tree's root beside the
# gate, 400 um east and back, 322 ps at SS, so the synchronizer's last stage had -1.6 ps of room
# to the port and could not be delayed to the mean. The gate's input moves to the chain's head,
# of the same polarity, and buffers left without a load are taken out.
proc feed_port_gates {cell} {
    set block [ord::get_db_block]
    set outputs [get_ports -filter "direction == output"]
    # Read the paths into names first: a netlist change frees them
    set found {}
    foreach path [find_timing_paths -from [register_clock_pin $cell] -to $outputs -path_delay max \
            -group_path_count 1000 -endpoint_path_count 1] {
        lappend found [lmap pin [[$path path] pins] {get_full_name $pin}]
    }
    foreach names $found {
        # From the port back: the first input pin of a cell that is not a buffer
        set gate_pin ""
        foreach name [lrange $names 1 end] {
            set pin [get_pins -quiet $name]
            if {$pin eq "" || [get_property $pin direction] ne "input"} {
                continue
            }
            if {![string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} {
                set gate_pin $pin
                break
            }
        }
        if {$gate_pin eq ""} {
            continue
        }
        set net [get_nets -of_objects $gate_pin]
        set head [chain_head $net]
        if {[get_full_name $head] eq [get_full_name $net]} {
            continue
        }
        set iterm [sta::sta_to_db_pin $gate_pin]
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect [sta::sta_to_db_net $head]
        puts "[get_full_name $gate_pin] of the path to [lindex $names 0]: from [get_full_name $net] to the chain's head [get_full_name $head]"
        take_out_unloaded $old
    }
}

# Delay the port registers that stand early of the mean
# The tree stage balances the port registers on estimated wires at SS; routed, the decoder's
# registers of the CTU port stood 47 to 88 ps before the mean at SS and 21 to 44 ps at FF, and
# the fabric reset synchronizer's last stage 107 ps and 59 ps (run 025's final top, one corner
# a session). Sign-off holds each within 47.15 ps of the mean at every corner. Each leaf net's
# early port registers take the number of clock buffers, in a chain beside them, that brings
# the worst of their offsets over the three corners nearest to zero. A register is left where
# the delay would take its outputs' setup slack at SS below the margin.
set buffer_delay [dict create SS 25.0 TT 18.0 FF 15.0]
set port_window 30.0
if {$last_phase eq "clocks"} {
    foreach each {SS TT FF} {
        source $build/reports/measure_$each.tcl
    }
    rename_clashes
    set groups [dict create]
    foreach key [array names offset *,SS] {
        set name [string range $key 0 end-3]
        set offsets [lmap each {SS TT FF} {
            expr {[info exists offset($name,$each)] ? $offset($name,$each) : 0.0}}]
        if {[tcl::mathfunc::min {*}$offsets] > -$port_window} {
            continue
        }
        set pin [register_clock_pin [get_cells $name]]
        dict lappend groups [get_full_name [get_nets -of_objects $pin]] [list $name $offsets]
    }
    # Leaf nets below one clock gate whose registers are all early port registers are delayed
    # at the gate: the decoder's held-data gate clocked its enable's check 285 ps before the
    # reference pin at SS, and ctu_valid's path to it missed by 25.3 ps once its registers
    # alone were delayed.
    set candidates [dict create]
    dict for {net members} $groups {
        foreach member $members {
            dict set candidates [lindex $member 0] 1
        }
    }
    set by_gate [dict create]
    dict for {net members} $groups {
        set gate [clock_gate_above [get_nets $net]]
        if {$gate ne ""} {
            dict lappend by_gate [get_full_name $gate] $net
        }
    }
    dict for {gate nets} $by_gate {
        set below [registers_below_cell [get_cells $gate]]
        set all_early [expr {[llength $below] > 0}]
        foreach name $below {
            if {![dict exists $candidates $name]} {
                set all_early 0
            }
        }
        if {!$all_early} {
            set others [lmap name $below {expr {[dict exists $candidates $name] ? [continue] : $name}}]
            puts "Clock gate $gate: [llength $others] of its [llength $below] sinks are no early port registers ([lrange $others 0 2]), so its leaves are delayed"
            continue
        }
        set members {}
        foreach net $nets {
            lappend members {*}[dict get $groups $net]
            dict unset groups $net
        }
        dict set groups gate:$gate $members
        puts "Clock gate $gate: its [llength $below] registers are all early port registers, so it is delayed itself"
    }
    set inserted 0
    dict for {net members} $groups {
        # The buffer count that brings the group's worst offset nearest to zero
        set best_count 0
        set best_worst 1e9
        for {set count 0} {$count <= 6} {incr count} {
            set worst 0.0
            foreach member $members {
                foreach value [lindex $member 1] each {SS TT FF} {
                    set worst [expr {max($worst, abs($value + $count * [dict get $buffer_delay $each]))}]
                }
            }
            if {$worst < $best_worst - 1.0} {
                set best_worst $worst
                set best_count $count
            }
        }
        # Outputs' setup room at SS
        # A reset synchronizer's last stage roots its domain's reset tree, and its outputs' room
        # is that of the tree's slowest branch: it is delayed all the same, once the gates of its
        # output ports are fed from the tree's root, and the timing phase repairs the tree's
        # paths and delays the clocks of their late captures.
        set loads {}
        foreach member $members {
            set name [lindex $member 0]
            set room $setup_out($name,SS)
            set delay [expr {$best_count * [dict get $buffer_delay SS]}]
            if {[reset_synchronizer [get_cells $name]]} {
                puts [format "%s: %s ps at SS, TT and FF; a reset synchronizer, with %.1f ps of setup room at its outputs" \
                    $name [lmap v [lindex $member 1] {format %.1f $v}] $room]
                feed_port_gates [get_cells $name]
                lappend loads [register_clock_pin [get_cells $name]]
                continue
            }
            if {$room ne "" && $room < $delay + $setup_margin} {
                puts [format "%s: %s ps at SS, TT and FF; left, since %d buffers (%.0f ps) exceed its setup room of %.1f ps" \
                    $name [lmap v [lindex $member 1] {format %.1f $v}] $best_count $delay $room]
                continue
            }
            lappend loads [register_clock_pin [get_cells $name]]
        }
        if {!$best_count || ![llength $loads]} {
            continue
        }
        set x 0
        set y 0
        foreach load $loads {
            lassign [[sta::sta_to_db_pin $load] getAvgXY] ok load_x load_y
            set x [expr {$x + $load_x}]
            set y [expr {$y + $load_y}]
        }
        set location [list [ord::dbu_to_microns [expr {$x / [llength $loads]}]] \
            [ord::dbu_to_microns [expr {$y / [llength $loads]}]]]
        if {[string match gate:* $net]} {
            set gate_clock [get_pins [string range $net 5 end]/CLK]
            if {[llength $loads] != [llength $members]} {
                puts "$net: a register lacks the setup room, so the gate is left"
                continue
            }
            set loads [list $gate_clock]
            lassign [[sta::sta_to_db_pin $gate_clock] getAvgXY] ok gate_x gate_y
            set location [list [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y]]
            set feed [get_nets -of_objects $gate_clock]
        } else {
            set feed [get_nets $net]
        }
        for {set index 0} {$index < $best_count} {incr index} {
            set buffer [insert_buffer -buffer_cell ${clock_buffer}_$vt_tag -net $feed -load_pins $loads \
                -buffer_name port_clock_late_$inserted -location $location]
            set feed [get_nets -of_objects [get_pins -of_objects [get_cells port_clock_late_$inserted] -filter "direction == output"]]
            incr inserted
        }
        puts [format "%s: %d port registers, %d clock buffers, worst offset %.1f ps estimated" \
            $net [llength $members] $best_count $best_worst]
    }
    puts "Port register clocks: $inserted buffers"
    write_db $work
    exit
}

# Delay the clock of each register that still misses setup where its outputs have room
# After the setup repair on run 025's routed repair, the worst paths ran from engine_idle[6]_reg,
# clocked 1,265 ps after the edge at SS, through an AND5, an AND4 and an OR3 of 100 to 150 ps
# each into broadcast_hub[53..56]_reg and coarse_seq[0]_reg, clocked about 1,040 ps after it
# (-69.0 ps). Such a register takes clock buffers beside it, one for each 25 ps of its miss, as
# far as the setup slack of its own outputs allows. Port registers are left to the port window;
# the hold repair that follows meets the hold that the later capture takes away.
proc delay_late_captures {} {
    global clock_buffer vt_tag setup_margin buffer_delay
    foreach each {SS TT FF} {
        source $::build/reports/measure_$each.tcl
    }
    set delayed 0
    set buffers 0
    set per_buffer [dict get $buffer_delay SS]
    # The path ends are read into names first: a netlist change or a slack query frees them.
    set misses {}
    foreach end [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max 0] {
        lappend misses [list [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]]
    }
    foreach entry $misses {
        lassign $entry data_name end_slack
        set data_pin [get_pins $data_name]
        set cell [get_cells -quiet -of_objects $data_pin]
        if {![llength $cell]} {
            continue
        }
        set name [get_full_name $cell]
        set clock_pin [register_clock_pin $cell]
        if {$clock_pin eq "" || [info exists clock_of($name)]} {
            continue
        }
        set miss [expr {-$end_slack}]
        set room ""
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            set slack [get_property $out slack_max]
            if {$slack ne "" && ($room eq "" || $slack < $room)} {
                set room $slack
            }
        }
        if {$room eq ""} {
            set room 1e9
        }
        set count [expr {min(int(ceil(($miss + $setup_margin) / $per_buffer)), int(floor(($room - $setup_margin) / $per_buffer)), 6)}]
        if {$count <= 0} {
            puts [format "%s: misses setup by %.1f ps, outputs' room %.1f ps, left" $name $miss $room]
            continue
        }
        lassign [[sta::sta_to_db_pin $clock_pin] getAvgXY] ok x y
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        set feed [get_nets -of_objects $clock_pin]
        for {set index 0} {$index < $count} {incr index} {
            set buffer_name capture_clock_late_$buffers
            insert_buffer -buffer_cell ${clock_buffer}_$vt_tag -net $feed -load_pins [list $clock_pin] \
                -buffer_name $buffer_name -location $location
            set feed [get_nets -of_objects [get_pins -of_objects [get_cells $buffer_name] -filter "direction == output"]]
            incr buffers
        }
        incr delayed
        puts [format "%s: misses setup by %.1f ps, outputs' room %.1f ps, %d clock buffers" $name $miss $room $count]
    }
    puts "Late captures: $delayed registers, $buffers clock buffers"
}

# Repair setup, then hold with scan_en free, in func at SS and FF
if {$last_phase eq "timing"} {
    puts "Func setup before"
    report_worst_slack -max
    report_tns -max
    repair_timing -setup -setup_margin 0 -repair_tns 100 {*}$repair_timing_options
    puts "Func setup after"
    report_worst_slack -max
    report_tns -max
    delay_late_captures
    repair_timing -setup -setup_margin 0 -repair_tns 100 {*}$repair_timing_options
    puts "Func setup after the capture delays"
    report_worst_slack -max
    report_tns -max
    unset_case_analysis [get_ports scan_en]
    puts "Func hold before"
    report_worst_slack -min
    report_tns -min
    set before_hold [dict create]
    foreach inst [$block getInsts] {
        dict set before_hold [$inst getName] 1
    }
    repair_timing -hold -hold_margin $hold_margin
    if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
        source $::env(LEVEL_DIR)/hold_branch.tcl
        hold_branch_repair $hold_margin 0 BUFx2_ASAP7_75t_R -placement 500 1
        foreach each $corners {
            read_spef -corner $each $spef
        }
        repair_timing -hold -hold_margin $hold_margin
    }
    # Take off the hold repair's buffers that leave setup missed
    # On run 025's routed repair, with two corners loaded, the hold repair put 88 ps at SS on
    # the res_ready paths into res_data[15]_reg, whose setup went from over -29 ps to -60.1 ps
    # while their hold at FF stayed at -41 ps: the window of those paths is shut (runs/026).
    for {set round 0} {$round < 3} {incr round} {
        set names {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![dict exists $before_hold $name] && [regexp {^BUF} [[$inst getMaster] getName]]} {
                set slack [get_property [get_pins $name/Y] slack_max]
                if {$slack ne "" && $slack < 0} {
                    lappend names $name
                }
            }
        }
        if {![llength $names]} {
            break
        }
        puts "Round $round: [llength $names] hold buffers on paths that miss setup taken off"
        remove_buffers {*}$names
    }
    puts "Func hold after"
    report_worst_slack -min
    report_worst_slack -max
    report_checks -path_delay min -group_path_count 5 -format end
    report_checks -path_delay max -group_path_count 5 -format end
    write_db $work
    exit
}

# Repair hold in shift at one corner
# As in eco_late.tcl's shift phase, which this repeats here so that the nets added by the earlier
# sessions are timed with their estimated wires: scan_en is left free and the clock-group
# muxes' select is held at 1, so that the gated registers and the engines keep their shift
# clocks; the setup margin keeps the slack that func needs on paths that the two modes share.
# On run 026, timed without the wires of the clock buffers that the clocks phase had put on the
# fabric reset's last stage, u_fabric_reset.stages[0]_reg to stages[1]_reg came out 0.46 ps
# short of hold at FF in shift.
if {$last_phase eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects [get_nets shifting] -filter "direction == output"]

    # Give the scan inputs' hold paths more margin, as in func
    set port_hold_allowance 15
    foreach shift_phase {0 1 2 3} {
        set chains {}
        for {set chain 0} {$chain < 180} {incr chain} {
            set owner [expr {$chain < 160 ? ($chain / 20) % 4 : ($chain - 160) % 4}]
            if {$owner == $shift_phase} {
                lappend chains "scan_in\[$chain\]"
            }
        }
        set_input_delay {*}[at_mean_arrival shift_clk$shift_phase] -min -$port_hold_allowance [get_ports $chains]
    }
    puts "Shift hold before at $corners"
    report_worst_slack -min
    report_tns -min
    report_checks -path_delay min -group_path_count 5 -format end
    set shift_period [get_property [get_clocks clk_core] period]
    repair_timing -hold -hold_margin $hold_margin -setup_margin [expr {$shift_period - $clock_period}]
    # An output that still misses hold takes delay buffers in front of its port alone, as in
    # eco_late.tcl: the port's net keeps its name and the port; the driver and the other loads
    # move to a new net ahead of the buffer.
    set port_buffers 0
    foreach port [get_ports -filter "direction == output"] {
        set bterm [$block findBTerm [get_name $port]]
        for {set count 0} {$count < 8} {incr count} {
            set slack [get_property $port slack_min]
            if {$slack eq "" || $slack >= $hold_margin} {
                break
            }
            set net [$bterm getNet]
            set ahead [odb::dbNet_create $block last_port_hold_${corner}_${port_buffers}_net]
            foreach iterm [$net getITerms] {
                $iterm disconnect
                $iterm connect $ahead
            }
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] \
                last_port_hold_${corner}_$port_buffers]
            [$buffer findITerm A] connect $ahead
            [$buffer findITerm Y] connect $net
            set box [$bterm getBBox]
            $buffer setLocation [$box xMin] [$box yMin]
            $buffer setPlacementStatus PLACED
            incr port_buffers
            puts [format "%s: hold slack %.1f ps, one buffer in front" [get_name $port] $slack]
        }
        set slack [get_property $port slack_min]
        if {$slack ne "" && $slack < $hold_margin} {
            puts [format "%s: hold slack %.1f ps after eight buffers, left" [get_name $port] $slack]
        }
    }
    global_connect
    puts "Shift hold: $port_buffers buffers in front of output ports"
    puts "Shift hold after at $corners"
    report_worst_slack -min
    report_checks -path_delay min -group_path_count 5 -format end
    write_db $work
    exit
}

# The next drive strength of a cell's family in its threshold voltage, or ""
# Names read FAMILYxDRIVE_ASAP7_75t_VT, with drives such as 1, 2, 6f and 12f.
proc next_drive {master} {
    if {![regexp {^(.+?)x([0-9]+)(f?)_ASAP7_75t_([A-Z]+)$} $master -> family drive suffix vt]} {
        return ""
    }
    set best ""
    set best_drive 1e9
    foreach cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt] {
        set name [get_name $cell]
        if {![regexp "^${family}x(\[0-9\]+)f?_ASAP7_75t_$vt\$" $name -> other]} {
            continue
        }
        if {[get_property $cell dont_use]} {
            continue
        }
        if {$other > $drive && $other < $best_drive} {
            set best $name
            set best_drive $other
        }
    }
    return $best
}

# Size up the drivers of pins near the slew limit
# The route phase reroutes the nets that changed, and their neighbours' wires with them: on run
# 026 three pins came out 0.3 to 3.9 ps over the kit's 320 ps limit at SS (worst _33967_/Y),
# after the slew phase had left them under it on the routed repair's extraction. Each driver of
# a pin within the margin of the limit takes the next drive strength of its family, twice at
# most, so that the reroute keeps it under the limit. The engines' inputs, which have no limit
# of their own, are left out: counted under the lowered limit, they took 1,171 drivers to size
# on this run (up to 2.19 ns of slew at SS on an engine's scan_en).
set slew_limit 320.0
set slew_margin 10.0
proc near_slew_limit {} {
    set file [file join $::build reports 5_3_slew.rpt]
    report_check_types -max_slew -violators > $file
    set channel [open $file]
    set pins {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            # A hardened engine's input has no slew limit of its own in the engine's views,
            # and the lowered limit here would count it
            if {![[[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getMaster] isBlock]} {
                dict set pins $pin 1
            }
        } elseif {[string match *VIOLATED* $line]} {
            error "Unparsed slew report line: $line"
        }
    }
    close $channel
    return [dict keys $pins]
}

# Feed the reset tree's late endpoints from the head of their buffer chain
# Delaying the core reset synchronizer's last stage to the mean (the clocks phase) left its
# tree's far endpoints short: on this run's timing phase, read at SS alone, skid_valid missed by
# 61.1 ps behind eleven buffers (about 700 ps) from the tree's root 250 um away, and
# buffer_read, valid_reg and window_active by up to 21.7 ps. For each endpoint that misses setup
# on a path from a reset synchronizer, the last gate's input on the path moves to a new buffer
# at the head of its buffer chain.
proc feed_reset_misses {} {
    global block vt_tag
    set found {}
    foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
        lappend found [list [sta::time_sta_ui [$end slack]] [lmap pin [[$end path] pins] {get_full_name $pin}]]
    }
    set fed 0
    set done {}
    foreach entry $found {
        lassign $entry slack names
        # The launching register: the first register clock pin from the endpoint back
        set launch ""
        foreach name [lrange $names 1 end] {
            set pin [get_pins -quiet $name]
            if {$pin ne "" && [get_property $pin is_register_clock]} {
                set launch [get_cells -of_objects $pin]
                break
            }
        }
        if {$launch eq "" || ![reset_synchronizer $launch]} {
            continue
        }
        # From the endpoint back: the first input of a gate whose net a buffer chain drives
        foreach name [lrange $names 1 end] {
            set pin [get_pins -quiet $name]
            if {$pin eq "" || [get_property $pin is_register_clock]} {
                break
            }
            if {[get_property $pin direction] ne "input" ||
                [string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} {
                continue
            }
            set net [get_nets -of_objects $pin]
            set head [chain_head $net]
            if {[get_full_name $head] eq [get_full_name $net] || [lsearch -exact $done $name] >= 0} {
                continue
            }
            lappend done $name
            set head_driver [lindex [get_pins -quiet -of_objects $head -filter "direction == output"] 0]
            lassign [[sta::sta_to_db_pin $head_driver] getAvgXY] ok x y
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_$vt_tag] reset_feed_$fed]
            set feed [odb::dbNet_create $block reset_feed_net_$fed]
            [$buffer findITerm A] connect [sta::sta_to_db_net $head]
            [$buffer findITerm Y] connect $feed
            set iterm [sta::sta_to_db_pin $pin]
            set old [$iterm getNet]
            $iterm disconnect
            $iterm connect $feed
            take_out_unloaded $old
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            puts [format "%s (%.1f ps from %s): %s fed from %s by reset_feed_%d" [lindex $names 0] $slack \
                [get_full_name $launch] $name [get_full_name $head] $fed]
            incr fed
            break
        }
    }
    global_connect
    estimate_parasitics -placement
    foreach each $::corners {
        read_spef -corner $each $::spef
    }
    puts "Reset feeds: $fed"
    return $fed
}

if {$last_phase eq "final_slew"} {
    # Setup at SS: reset feeds, then setup repair
    puts "Func setup before, at SS"
    report_worst_slack -max
    report_tns -max
    feed_reset_misses
    repair_timing -setup -setup_margin 0 -repair_tns 100 {*}$repair_timing_options
    puts "Func setup after, at SS"
    report_worst_slack -max
    report_tns -max
    report_checks -path_delay max -group_path_count 10 -format end

    set_max_transition [expr {$slew_limit - $slew_margin}] [current_design]
    set sized 0
    for {set step 1} {$step <= 2} {incr step} {
        set pins [near_slew_limit]
        puts "Final slew step $step: [llength $pins] pins within [format %.0f $slew_margin] ps of the limit"
        set drivers [dict create]
        foreach name $pins {
            set pin [get_pins $name]
            if {[get_property $pin direction] eq "output"} {
                set driver [get_cells -of_objects $pin]
            } else {
                set driver ""
                foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
                    set driver [get_cells -of_objects $other]
                }
            }
            if {$driver ne ""} {
                dict set drivers [get_full_name $driver] $driver
            }
        }
        set changed 0
        dict for {name driver} $drivers {
            set inst [sta::sta_to_db_inst $driver]
            if {[[$inst getMaster] isBlock]} {
                puts "$name is a hardened block, left"
                continue
            }
            set next [next_drive [[$inst getMaster] getName]]
            if {$next eq ""} {
                puts "No larger drive for $name ([[$inst getMaster] getName])"
                continue
            }
            puts "$name: [[$inst getMaster] getName] to $next"
            replace_cell $driver $next
            incr changed
        }
        incr sized $changed
        if {!$changed} {
            break
        }
    }
    puts "Final slew: $sized drivers sized"
    set left [near_slew_limit]
    puts "Final slew: [llength $left] pins within the margin left: [lrange $left 0 9]"
    write_db $work
    exit
}

# Threshold voltage swaps on the routed wires
# The route phase reroutes the nets that changed and their neighbours' wires shift: on this
# run, setup at SS went from -18.1 ps before it (estimated wires for the new nets) to -49.1 ps
# after it (u_formatter.valid_reg_reg, TNS -0.84 ns), and three pins rose over the slew limit
# (355.3 ps at wire4384/A). The routed database is extracted again and, at SS alone as sign-off
# times it, the setup repair swaps threshold voltages only, and the drivers of pins over the
# slew limit take the SLVT cell of their family and drive. A flavour has the footprint and pins
# of the others, so the wires stand.
if {$last_phase eq "vt"} {
    puts "Func setup before, at SS on the routed wires"
    report_worst_slack -max
    report_tns -max
    # The global router must be listening when a master is swapped, or the swap's callback
    # stops the session (GlobalRouter::addDirtyNet, signal 11).
    set_block_type CORE
    global_route -start_incremental
    set_block_type BLOCK
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [$inst getMaster]
    }
    repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence vt_swap -skip_pin_swap
    # The swap move also took larger cells where a flavour of the same size was not faster (5
    # of 19 on this run), which overlap their neighbours: each cell whose width changed takes
    # its old master back.
    set kept 0
    set undone 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            error "The vt phase added $name, which would need placing and routing"
        }
        set old [dict get $masters $name]
        if {[$inst getMaster] eq $old} {
            continue
        }
        if {[[$inst getMaster] getWidth] != [$old getWidth]} {
            $inst swapMaster $old
            incr undone
        } else {
            incr kept
        }
    }
    puts "Threshold voltage swaps kept: $kept; size changes undone: $undone"
    puts "Func setup after, at SS on the routed wires"
    report_worst_slack -max
    report_tns -max
    report_checks -path_delay max -group_path_count 10 -format end
    set swapped 0
    foreach name [near_slew_limit] {
        set pin [get_pins $name]
        if {[get_property $pin direction] eq "output"} {
            set driver [get_cells -of_objects $pin]
        } else {
            set driver [get_cells -of_objects [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]]
        }
        set master [get_property $driver ref_name]
        if {![regexp {^(.+_ASAP7_75t_)(L|R)$} $master -> stem vt]} {
            puts "[get_full_name $driver] ($master): no faster flavour, left"
            continue
        }
        puts "[get_full_name $driver]: $master to ${stem}SL, for $name"
        replace_cell $driver ${stem}SL
        incr swapped
    }
    puts "Slew: $swapped drivers swapped to SLVT"
    report_check_types -max_slew -violators
    # The incremental global route is not ended: ending it took the detailed wires off the
    # swapped cells' nets (38 nets without a wire on this run's final database at 287c94e)
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
            [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            lappend unrouted [$net getName]
        }
    }
    if {[llength $unrouted]} {
        error "[llength $unrouted] nets without a wire after the swaps: [lrange $unrouted 0 9]"
    }
    write_db $build/5_2_eco.odb
    exit
}

error "Unknown phase $last_phase"
