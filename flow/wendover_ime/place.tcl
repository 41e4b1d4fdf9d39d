# wendover_ime pipeline registers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc pin_xy {iterm} {
    global dbu
    set inst [$iterm getInst]
    set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Find the pin that drives a net, looking back through repeaters
proc driver_of {net repeaters_name} {
    upvar $repeaters_name repeaters
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
            return $driver
        }
        lappend repeaters [$driver getInst]
        set net NULL
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return NULL
}

# Find the pins that a net feeds, looking on through repeaters
proc loads_of {net repeaters_name} {
    upvar $repeaters_name repeaters
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            lappend repeaters $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[loads_of [$output getNet] repeaters]
                }
            }
        } else {
            lappend loads $iterm
        }
    }
    if {[llength [$net getBTerms]]} {
        lappend loads NULL
    }
    return $loads
}

# Find the pipeline registers
# A pipeline register takes its data from a register or an engine output, and feeds only register
# data pins and engine inputs, all through nothing but repeaters. The spine copies and the return
# stages are such registers.
set pipes [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
    }
    set data [$inst findITerm D]
    set output [$inst findITerm QN]
    if {$data eq "NULL" || $output eq "NULL" || [$data getNet] eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set repeaters {}
    set driver [driver_of [$data getNet] repeaters]
    if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isSequential] && ![[[$driver getInst] getMaster] isBlock]} {
        continue
    }
    set loads [loads_of [$output getNet] repeaters]
    set pure [expr {[llength $loads] > 0}]
    foreach load $loads {
        if {$load eq "NULL"} {
            set pure 0
            break
        }
        set master [[$load getInst] getMaster]
        if {!([$master isBlock] || ([$master isSequential] && [[$load getMTerm] getName] eq "D"))} {
            set pure 0
            break
        }
    }
    if {$pure} {
        dict set pipes $inst [list $driver $loads $repeaters [pin_xy $output]]
    }
}

# Centre each register in the box of its driver and its loads
# A register that feeds or follows another takes that one's latest place, so the stages of a
# chain settle between their two ends.
proc place_of {iterm} {
    global pipes
    set inst [$iterm getInst]
    if {[dict exists $pipes $inst]} {
        return [lindex [dict get $pipes $inst] 3]
    }
    return [pin_xy $iterm]
}
for {set round 0} {$round < 20} {incr round} {
    dict for {inst entry} $pipes {
        lassign $entry driver loads repeaters
        set points [list [place_of $driver]]
        foreach load $loads {
            lappend points [place_of $load]
        }
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        set centre [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
            [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
        dict set pipes $inst [lreplace $entry 3 3 $centre]
    }
}

# Move the registers and their repeaters, then legalize
set moved 0.0
dict for {inst entry} $pipes {
    lassign $entry driver loads repeaters centre
    lassign $centre x y
    set box [$inst getBBox]
    set moved [expr {$moved + abs($x - ([$box xMin] + [$box xMax]) / 2.0 / $dbu) + abs($y - ([$box yMin] + [$box yMax]) / 2.0 / $dbu)}]
    foreach cell [concat $inst $repeaters] {
        $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $cell setPlacementStatus PLACED
    }
}
puts [format "place: %d pipeline registers centred, %.0f um from global placement on average" \
    [dict size $pipes] [expr {$moved / max(1, [dict size $pipes])}]]

# Put the result port's registers, and the logic between them and the port, at the result pins
# The res_ pins stand at the top of the west edge, and the hub reaches them only around E7, over
# about 500 um of wire. Left in the hub, the res_ready path took 217 ps in its input buffer's wire
# alone and missed setup by 168 ps after the tree (run 014), against the port's 470 ps budget.
# In the strip above E7, the long wire is on the formatter's internal paths, which have the whole
# cycle. The port's registers are the output registers, the output valid register, the skid entry
# and result_done; the logic moved with them is every cell on a path that starts and ends at them
# or at the port and that feeds nothing else, so no path crosses the long wire more than once.
proc result_port_cells {} {
    set block [ord::get_db_block]
    set registers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
            && [regexp {^(res_|result_done_reg|u_formatter\.(res_|skid_|valid_reg))} [$inst getName]]} {
            lappend registers $inst
        }
    }

    # Forward from the registers' outputs and the input pin through logic
    set forward [dict create]
    set nets [list [[$block findBTerm res_ready] getNet]]
    foreach inst $registers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock]
                || [dict exists $forward [$inst getName]]} {
                continue
            }
            dict set forward [$inst getName] $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }

    # Back from the registers' data pins and the output pins, through logic that feeds nothing else
    # A cell that also feeds the formatter's own registers stays in the hub, or its paths there
    # would cross the long wire twice (-217 ps at placement with such cells moved).
    set ends [dict create]
    foreach inst $registers {
        dict set ends [$inst getName] 1
    }
    set backward [dict create]
    set nets {}
    foreach inst $registers {
        set data [$inst findITerm D]
        if {$data ne "NULL" && [$data getNet] ne "NULL"} {
            lappend nets [$data getNet]
        }
    }
    foreach bterm [$block getBTerms] {
        if {[string match res_* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
            lappend nets [$bterm getNet]
        }
    }
    set candidates [dict create]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![$iterm isOutputSignal] || [$master isSequential] || [$master isBlock]
                || [dict exists $candidates [$inst getName]]} {
                continue
            }
            dict set candidates [$inst getName] $inst
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    set changed 1
    while {$changed} {
        set changed 0
        dict for {name inst} $candidates {
            if {[dict exists $backward $name]} {
                continue
            }
            set only 1
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                    continue
                }
                if {[llength [[$output getNet] getBTerms]]
                    && ![string match res_* [[lindex [[$output getNet] getBTerms] 0] getName]]} {
                    set only 0
                }
                foreach load [[$output getNet] getITerms] {
                    if {$load eq $output || ![$load isInputSignal]} {
                        continue
                    }
                    set load_name [[$load getInst] getName]
                    if {!([dict exists $ends $load_name] && [[$load getMTerm] getName] eq "D")
                        && ![dict exists $backward $load_name]} {
                        set only 0
                    }
                }
            }
            if {$only} {
                dict set backward $name $inst
                set changed 1
            }
        }
    }

    set cells $registers
    dict for {name inst} $forward {
        if {[dict exists $backward $name]} {
            lappend cells $inst
        }
    }
    return $cells
}

# Lay the result formatter and the port's cells out on a grid in the strip above E7, ending at
# E7's east edge, for the legalizer
# With only the port's registers in the strip (47a9439), the formatter's control stayed in the hub,
# and its loop from the skid entry through output_free and push back to the skid and output
# registers crossed the wire around E7 twice in one cycle: -870.9 ps at res_data[55]_reg at global
# routing. With the whole formatter in the strip every path on that wire goes one way, from a hub
# register (pass records, merge chain, engine 0's best_valid) into the formatter, or from the
# formatter's registers to the predictor history, and has the cycle to itself.
set top_edge [[$block getCoreArea] yMax]
set strip_low [expr {[[[$block findInst u_engine7] getBBox] yMax] + round($macro_halo * $dbu)}]
set pitch_x [expr {round(1.2 * $dbu)}]
set pitch_y [expr {round(0.54 * $dbu)}]
set rows [expr {max(1, ($top_edge - $strip_low) / $pitch_y - 1)}]
# The formatter's cells: its registers and clock gates, which keep the formatter's name, and the
# logic between them, which synthesis named apart from it, that is, each cell that a formatter
# register reaches forward and that reaches one backward, through logic only.
proc formatter_cells {} {
    set block [ord::get_db_block]
    set registers {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock]
            && [regexp {^(u_formatter\.|res_|result_done_reg)} [$inst getName]]} {
            lappend registers $inst
        }
    }
    set cone [dict create]
    foreach direction {forward backward} {
        set nets {}
        foreach inst $registers {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in {CLK GCLK}} {
                    continue
                }
                if {$direction eq "forward" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
                    lappend nets [$iterm getNet]
                }
            }
        }
        set seen [dict create]
        while {[llength $nets]} {
            set net [lindex $nets end]
            set nets [lrange $nets 0 end-1]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {($direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal])
                    || [$master isSequential] || [$master isBlock] || [dict exists $seen [$inst getName]]} {
                    continue
                }
                dict set seen [$inst getName] 1
                dict incr cone [$inst getName]
                foreach next [$inst getITerms] {
                    if {[$next getNet] ne "NULL"
                        && ($direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal])} {
                        lappend nets [$next getNet]
                    }
                }
            }
        }
    }
    set cells $registers
    dict for {name count} $cone {
        if {$count == 2} {
            lappend cells [$block findInst $name]
        }
    }
    return $cells
}
set result_cells [result_port_cells]

# Add every cell that res_ready reaches through logic
# These cells are on the port's 470 ps input path. Ordered among the formatter's cells by their
# global placement, the res_ready gate went to the strip's east end, 130 um from the pin, with its
# loads near the pin: -158.1 ps setup at global routing in a trial of the top's build.
set nets [list [[$block findBTerm res_ready] getNet]]
while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock]
            || [lsearch -exact $result_cells $inst] >= 0} {
            continue
        }
        lappend result_cells $inst
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
}
set port_cells [llength $result_cells]
puts "place: $port_cells cells of the result port, with the res_ready logic"
set formatter_cells 0
foreach inst [formatter_cells] {
    if {[lsearch -exact $result_cells $inst] < 0} {
        lappend result_cells $inst
        incr formatter_cells
    }
}
puts "place: $formatter_cells more cells of the result formatter go with the port's cells"
set x0 [expr {max([[$block getCoreArea] xMin], [[[$block findInst u_engine7] getBBox] xMax] \
    - ([llength $result_cells] / $rows + 1) * $pitch_x)}]
# Keep the cells' order from global placement: columns west to east by their x there, and each
# column's cells south to north by their y, so that connected cells stay near one another.
proc placed_at {inst axis} {
    set box [$inst getBBox]
    return [expr {$axis eq "x" ? [$box xMin] : [$box yMin]}]
}
# The port's cells take the columns nearest the res_ pins at the strip's west end, the rest of the
# formatter the columns east of them.
set ordered {}
foreach group [list [lrange $result_cells 0 [expr {$port_cells - 1}]] [lrange $result_cells $port_cells end]] {
    set by_x [lsort -command {apply {{a b} {expr {[placed_at $a x] - [placed_at $b x]}}}} $group]
    for {set first 0} {$first < [llength $by_x]} {incr first $rows} {
        lappend ordered {*}[lsort -command {apply {{a b} {expr {[placed_at $a y] - [placed_at $b y]}}}} \
            [lrange $by_x $first [expr {$first + $rows - 1}]]]
    }
}
set registers 0
set index 0
foreach inst $ordered {
    if {[[$inst getMaster] isSequential]} {
        incr registers
    }
    set x [expr {$x0 + round(0.54 * $dbu) + ($index / $rows) * $pitch_x}]
    set y [expr {$strip_low + ($index % $rows) * $pitch_y}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr index
}
puts [format "place: %d cells of the result port (%d registers) moved to the strip above E7, %.1f to %.1f um from the west edge" \
    [llength $result_cells] $registers [expr {$x0 / double($dbu)}] [expr {($x0 + ($index / $rows + 1) * $pitch_x) / double($dbu)}]]

# Put each engine's clock mux and gate beside the engine's clock pin
# Placement ignores clock nets, so these cells landed in the hub, and E6's clock pin then trailed
# the top's registers by 550 ps after the tree. Beside the pin, the tree reaches the mux as one of
# its sinks and the engine's branch is no longer than a register's.
for {set engine 0} {$engine < 8} {incr engine} {
    set pin [[$block findInst u_engine$engine] findITerm clk]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 + 2 * $dbu}]
    set y [expr {$engine == 7 ? [$box yMin] - 4 * $dbu : [$box yMax] + 4 * $dbu}]
    foreach inst [$block getInsts] {
        if {[string match "u_engine_clock$engine.*" [$inst getName]]} {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
    }

    # Bring the logic between the enable register and the gate along
    # The register has only QN, so synthesis put an inverter ahead of the gate's enable. Left
    # where placement put it, 200 um away, it cost the gating check 685 ps after the tree.
    set net [[[$block findInst u_engine_clock$engine.u_gate.u_cell] findITerm ENA] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [string match "u_engine_clock$engine.*" [$driver getName]]} {
            break
        }
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
        set net NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
}
# Give each load of a synthesis tie cell a tie cell of its own, beside it
# Synthesis maps every constant to one tie cell, and at the top one TIELO cell fed the buffers of
# 96 constant output pins along two edges: 8 ns of slew at sign-off (run 015). The scan tie
# stays: the chain stitch takes its scan inputs off it next. (repair_tie_fanout would split that
# one too, into 9,665 cells that the stitch then leaves unloaded.)
set ties 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]] || [$inst getName] eq "scan_tie_lo"} {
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
    foreach load [lrange $loads 1 end] {
        set tie [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split$ties"]
        set net [odb::dbNet_create $block "[$inst getName]_split${ties}_net"]
        $load disconnect
        $load connect $net
        [$tie findITerm [[$output getMTerm] getName]] connect $net
        lassign [pin_xy $load] x y
        $tie setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $tie setPlacementStatus PLACED
        incr ties
    }
}
global_connect
puts "place: $ties tie cells added, one for each load of a synthesis tie cell"
detailed_placement
