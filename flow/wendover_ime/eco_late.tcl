# wendover_ime second routed repair: slew, func hold and shift hold on the repaired wires
# The routed repair (flow/scripts/eco.tcl) repairs func only, on the wires from before its own
# changes, and reroutes every net near a changed cell: on run 021's top it changed 3,024 cells
# and rerouted 19,556 nets, after which sign-off read func hold -16.7 ps at FF (2 endpoints),
# shift hold -24.8 ps at FF (45 endpoints, 43 of them engine outputs into the merge registers),
# -35.8 ps at the scan_phase[1] output, and 107 pins over the 320 ps slew limit at SS. Nearly
# all of those pins are inverters after the scan flops' QN that drive a broadcast wire of 20 to
# 70 fF into one to four engines, which the repair's own repair_design left (it warned that it
# had no estimated wires, EST-0027, and on run 021's final database again resized 6 cells and
# left 98 of 107).
#
# This step extracts the repaired database and repairs again on those wires, in sessions of
# one mode each, as make runs it after the routed repair:
#   extract   the routed repair's database, into reports/5_2_eco.spef
#   slew      func at SS: each driver of a pin over the slew limit takes the next drive strength
#             of its family, up to six steps; a net whose driver has none larger takes a
#             buffer halfway along it
#   func      func at SS and FF: setup repair, then hold repair with scan_en free and 15 ps
#             more margin at the input ports, with buffers on the early branches of paths
#             whose endpoint has no setup room for the delay
#   shift     shift at FF, then at SS, in a session each, since the shift clocks are generated
#             clocks whose latency mixes corners when two are loaded (see cts_shift.tcl), with
#             15 ps more margin at the scan inputs; an output port still short of hold takes
#             delay buffers in front of it
#   route     legalizes the new and resized cells only and routes the nets that they changed
# Between the repair sessions the database goes on as reports/5_2_late.odb. Nets that a
# session adds have no extracted wire in the next one, which times them with pin loads alone:
# the earlier side, so hold is read no better than it will be.

set late_phase [expr {[info exists ::env(LATE_PHASE)] ? $::env(LATE_PHASE) : "all"}]

# Run each phase in a session of its own
if {$late_phase eq "all"} {
    set sdc_dir [file dirname $::env(SDC)]
    foreach {name corners sdc} [list extract SS func slew SS func func {SS FF} func \
                                   shift FF shift shift SS shift route SS func] {
        puts "Second routed repair: $name at $corners"
        exec env LATE_PHASE=$name CORNERS=$corners SDC=$sdc_dir/$sdc.sdc \
            openroad -no_init -no_splash -exit $::env(LEVEL_DIR)/eco_late.tcl >@ stdout 2>@ stderr
    }
    exit
}

source flow/scripts/setup.tcl
source flow/scripts/block_type.tcl
set spef $build/reports/5_2_eco.spef
set work $build/reports/5_2_late.odb
set snapshot $build/reports/5_2_late_before.txt

# Extract the routed repair's wires
# A session of its own, since extraction drops the router's patches from the wires it reads.
if {$late_phase eq "extract"} {
    read_db $build/5_2_eco.odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    exit
}

# Record each cell's master and place, and each net's pins
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
                string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
        }
    }
    return $pins
}

# Read the database and the wires
if {$late_phase eq "slew"} {
    read_db $build/5_2_eco.odb
    set channel [open $snapshot w]
    puts $channel [cell_places]
    puts $channel [net_pins]
    close $channel
} else {
    read_db $work
}
set ::clock_tree_built 1
source flow/scripts/constrain.tcl
set block [ord::get_db_block]
if {$late_phase ne "route"} {
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

# Pins over the slew limit, from the checker's report
proc slew_violators {} {
    set file [file join $::build reports 5_2_late_slew.rpt]
    report_check_types -max_slew -violators > $file
    set channel [open $file]
    set pins {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            dict set pins $pin 1
        } elseif {[string match *VIOLATED* $line]} {
            error "Unparsed slew report line: $line"
        }
    }
    close $channel
    return [dict keys $pins]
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

# Size the drivers of pins over the slew limit
if {$late_phase eq "slew"} {
    set sized 0
    set split_nets {}
    for {set step 1} {$step <= 6} {incr step} {
        set pins [slew_violators]
        puts "Slew step $step: [llength $pins] pins over the limit"
        if {![llength $pins]} {
            break
        }
        set drivers {}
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
            set next [next_drive [[$inst getMaster] getName]]
            if {$next eq ""} {
                puts "No larger drive for $name ([[$inst getMaster] getName])"
                continue
            }
            replace_cell $driver $next
            incr changed
        }
        incr sized $changed
        if {!$changed} {
            break
        }
    }
    # A net whose driver has no larger drive is long: it takes a buffer halfway between its
    # driver and its loads, on the driver's threshold voltage. The new wires have no extracted
    # values in this session, so the next stage's report judges them.
    set buffers 0
    foreach name [slew_violators] {
        set pin [get_pins $name]
        set net [get_nets -of_objects $pin]
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {$driver eq "" || ![llength $loads] || [get_full_name $net] in $split_nets} {
            continue
        }
        lappend split_nets [get_full_name $net]
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] ok x0 y0
        set sum_x 0
        set sum_y 0
        foreach load $loads {
            lassign [[sta::sta_to_db_pin $load] getAvgXY] ok x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {($x0 + $sum_x / [llength $loads]) / 2}]
        set y [expr {($y0 + $sum_y / [llength $loads]) / 2}]
        # A hardened engine's output takes an RVT buffer.
        set vt [regsub {.*_ASAP7_75t_} [get_property [get_cells -of_objects $driver] ref_name] {}]
        if {$vt ni {L R SL}} {
            set vt R
        }
        set net_option [expr {[llength $loads] > 1 ? [list -net $net] : {}}]
        insert_buffer -buffer_cell BUFx8_ASAP7_75t_$vt -load_pins $loads {*}$net_option \
            -buffer_name late_slew_buffer_$buffers \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        puts "[get_full_name $net]: a buffer halfway, for $name"
        incr buffers
    }
    puts "Slew: $sized sizings and $buffers buffers halfway along long nets"
    write_db $work
    exit
}

# Repair setup in func, then hold with scan_en free, as the routed repair does
# On run 021's repaired wires (after the slew step) the setup repair took setup at SS from
# -87.2 ps to -53.2 ps and its TNS from -3.07 ns to -0.38 ns, with 163 cells resized (110 of
# them to a faster threshold voltage) and 2 cloned, in 29 s.
if {$late_phase eq "func"} {
    puts "Func setup before"
    report_worst_slack -max
    report_tns -max
    repair_timing -setup -setup_margin 0 -repair_tns 100 {*}$repair_timing_options
    puts "Func setup after"
    report_worst_slack -max
    report_tns -max
    unset_case_analysis [get_ports scan_en]

    # Give the input ports' hold paths more margin
    # Sign-off refers each port budget to the clock pin that its own session finds nearest the
    # mean arrival, this session to the one found here: on run 022 the res_ready paths read
    # +4.1 ps here and -8.6 ps at sign-off at FF, so the inputs' minimum delays drop by 15 ps.
    set port_hold_allowance 15
    set_input_delay {*}[at_mean_arrival clk_core] -min -$port_hold_allowance \
        [get_ports {ctu_valid ctu_data[*] res_ready scan_in[*]}]
    set_input_delay {*}[at_mean_arrival clk_fabric] -min -$port_hold_allowance \
        [get_ports {ref_valid ref_data[*] refill_ready}]
    puts "Func hold before"
    report_worst_slack -min
    report_tns -min
    repair_timing -hold -hold_margin $hold_margin

    # Delay the early branches of hold paths whose endpoint has no setup room
    # repair_timing -hold stops on the worst endpoint that it cannot delay at its own pin and
    # leaves the rest (the repair after global routing at d3f5be5 stopped at -22.7 ps, TNS
    # -0.24 ns), so those endpoints take buffers on their early branches, as in the tree stage
    # (hold_branch.tcl), and the repair runs again. The branch repair estimates the wires of
    # the nets that it adds, and the extracted wires are read again over the rest.
    if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
        source $::env(LEVEL_DIR)/hold_branch.tcl
        hold_branch_repair $hold_margin 0 BUFx2_ASAP7_75t_R -placement 500 1
        foreach corner $corners {
            read_spef -corner $corner $spef
        }
        repair_timing -hold -hold_margin $hold_margin
    }
    puts "Func hold after"
    report_worst_slack -min
    report_worst_slack -max
    write_db $work
    exit
}

# Repair hold in shift at one corner
# As in cts_shift.tcl, scan_en is left free and the clock-group muxes' select is held at 1, so
# that the gated registers and the engines keep their shift clocks; the setup margin keeps the
# slack that func needs on paths that the two modes share.
if {$late_phase eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects [get_nets shifting] -filter "direction == output"]

    # Give the scan inputs' hold paths more margin, as in func
    set port_hold_allowance 15
    foreach phase {0 1 2 3} {
        set chains {}
        for {set chain 0} {$chain < 180} {incr chain} {
            set owner [expr {$chain < 160 ? ($chain / 20) % 4 : ($chain - 160) % 4}]
            if {$owner == $phase} {
                lappend chains "scan_in\[$chain\]"
            }
        }
        set_input_delay {*}[at_mean_arrival shift_clk$phase] -min -$port_hold_allowance [get_ports $chains]
    }
    puts "Shift hold before at $corners"
    report_worst_slack -min
    report_tns -min
    report_checks -path_delay min -group_path_count 5 -format end
    set shift_period [get_property [get_clocks clk_core] period]
    repair_timing -hold -hold_margin $hold_margin -setup_margin [expr {$shift_period - $clock_period}]
    # An output that still misses hold takes delay buffers in front of its port alone: on run
    # 021's routed top the repair left scan_phase[1] at -35.8 ps at FF, since its setup slack
    # in shift (1,242.7 ps) is under the margin that keeps func's setup. The port's net keeps
    # its name and the port; the driver and the other loads move to a new net ahead of the buffer.
    set port_buffers 0
    foreach port [get_ports -filter "direction == output"] {
        set bterm [$block findBTerm [get_name $port]]
        for {set count 0} {$count < 8} {incr count} {
            set slack [get_property $port slack_min]
            if {$slack eq "" || $slack >= $hold_margin} {
                break
            }
            set net [$bterm getNet]
            set ahead [odb::dbNet_create $block late_port_hold_${port_buffers}_net]
            foreach iterm [$net getITerms] {
                $iterm disconnect
                $iterm connect $ahead
            }
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] \
                late_port_hold_$port_buffers]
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

# Legalize and route what the repair sessions changed
set channel [open $snapshot]
set cells_before [gets $channel]
set nets_before [gets $channel]
close $channel
set_block_type CORE
global_route -start_incremental
set_block_type BLOCK

# Legalize only the new and resized cells
set placed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
        [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend placed $inst
    }
}
detailed_placement
foreach inst $placed {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# The nets of new, moved and resized cells, and the nets whose pins changed
# Unlike the first repair, neighbours' nets are not taken up: the changes are few, and the
# router reports any pin that loses its access.
set reroute {}
dict for {name place} [cell_places] {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $place} {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set reroute [$net getName] 1
            }
        }
    }
}
dict for {name pins} [net_pins] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set reroute $name 1
    }
}

# Take their wires off, and let the incremental global router take them up
# The repairs were made in other sessions, where it was not listening. A net that was there
# before has a pin reconnected; a net that a repair session made is made again here, as the
# repairs do in the router's own session: on run 022's top, 34 of 264 such nets only
# reconnected got no global route, and detailed routing left them without a wire.
proc take_up {names} {
    set block [ord::get_db_block]
    foreach name $names {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {![dict exists $::nets_before $name] && ![llength [$net getBTerms]]} {
            set iterms [$net getITerms]
            set type [$net getSigType]
            odb::dbNet_destroy $net
            set net [odb::dbNet_create $block $name]
            $net setSigType $type
            foreach iterm $iterms {
                $iterm connect $net
            }
        } else {
            set iterm [lindex [$net getITerms] 0]
            if {$iterm ne ""} {
                $iterm disconnect
                $iterm connect $net
            }
        }
    }
}
proc without_guides {names} {
    set block [ord::get_db_block]
    set out {}
    foreach name $names {
        if {![llength [[$block findNet $name] getGuides]]} {
            lappend out $name
        }
    }
    return $out
}
set changed [dict size $reroute]
puts "Second routed repair: rerouting $changed nets"
take_up [dict keys $reroute]
set_block_type CORE
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_late.rpt
# Any net still without a global route is taken up again, twice at most
set missing [without_guides [dict keys $reroute]]
for {set round 1} {[llength $missing] && $round <= 2} {incr round} {
    puts "[llength $missing] nets without a global route, taken up again: [lrange $missing 0 9]"
    global_route -start_incremental
    take_up $missing
    global_route -end_incremental -allow_congestion
    set missing [without_guides $missing]
}
set_block_type BLOCK
puts "[llength $missing] of $changed nets without a global route before detailed routing"
# Should the router find a pin without access (DRT-1231), every signal wire is taken off and
# the level is routed again along its global routes, as in the first repair.
if {$changed && [catch {detailed_route -output_drc $build/reports/5_2_late_drc.rpt -verbose 1 {*}$route_options} message]} {
    puts "Detailed routing stopped ($message), so every signal net is routed again"
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -output_drc $build/reports/5_2_late_drc.rpt -verbose 1 {*}$route_options
}
# Every net of two pins or more has a wire now, or the step fails
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "[llength $unrouted] nets without a wire after routing: [lrange $unrouted 0 9]"
}
estimate_parasitics -global_routing
set ::env(STAGE) 5_2_late
source flow/scripts/report.tcl
write_db $build/5_2_eco.odb
