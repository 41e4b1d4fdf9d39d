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
detailed_placement
