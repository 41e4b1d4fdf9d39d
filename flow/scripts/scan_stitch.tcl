# Scan chain stitching
source flow/scripts/setup.tcl
read_db $build/3_3_place_gp.odb
source flow/scripts/constrain.tcl
package require json

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_length 600
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$vt_tag]

# The phase counter and the reset synchronizers never join a chain. A chain never ends on the
# first stage of a bit synchronizer, because that flop can go metastable in a capture and the
# tester would strobe it straight from scan_out.
set off_chain {u_shift_clocks.* u_core_reset.* u_fabric_reset.* u_core_reset_in_fabric.* u_fabric_reset_in_core.*}
set first_stages {*u_sync.first*}

# Follow a clock pin back through buffers and clock gates to a clock port. A group or engine clock
# mux (AO22, functional clock on A1, shift clock on B1) gives the port behind A1 and the phase of
# the shift clock gate behind B1.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] {}]
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        if {[regexp {u_phase(\d+)\.} [$inst getName] -> phase]} {
            return [list shift_clk$phase $phase]
        }
        set functional [$inst findITerm A1]
        set shift [$inst findITerm B1]
        if {$functional ne "NULL" && $shift ne "NULL"} {
            set port [lindex [clock_root $functional] 0]
            set phase [lindex [clock_root $shift] 1]
            if {$port eq {} || $phase eq {}} {
                return {}
            }
            return [list $port $phase]
        }
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return {}
        }
        set net [$input getNet]
    }
    return {}
}

proc matches {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc centre {box} {
    global dbu
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc netlist_name {name} {
    return [string map {\\ {}} $name]
}

# Split points {inst x y} into count clusters of equal size, always cutting the longer side
proc bisect {points count} {
    if {$count == 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
    set first [expr {$count / 2}]
    set cut [expr {int(round([llength $sorted] * double($first) / $count))}]
    return [concat [bisect [lrange $sorted 0 $cut-1] $first] [bisect [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# Sweep points in bins along one axis, crossing each bin along the other axis in alternate
# directions. The bin depth balances the run along the axis against the crossings.
proc sweep {points along across outward} {
    if {[llength $points] < 2} {
        return $points
    }
    set values [lmap point $points {lindex $point $along}]
    set crosses [lmap point $points {lindex $point $across}]
    set length [expr {max(0.1, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
    set width [expr {max(0.1, [tcl::mathfunc::max {*}$crosses] - [tcl::mathfunc::min {*}$crosses])}]
    set depth [expr {max(0.5, sqrt(3.0 * $length * $width / [llength $points]))}]
    set sorted [lsort -real -index $along [expr {$outward ? "-increasing" : "-decreasing"}] $points]
    set start [lindex $sorted 0 $along]
    set bins [dict create]
    foreach point $sorted {
        dict lappend bins [expr {int(abs([lindex $point $along] - $start) / $depth)}] $point
    }
    set order {}
    set forward 1
    foreach bin [lsort -integer [dict keys $bins]] {
        lappend order {*}[lsort -real -index $across [expr {$forward ? "-increasing" : "-decreasing"}] [dict get $bins $bin]]
        set forward [expr {!$forward}]
    }
    return $order
}

# Walk a cluster as a U: out from its ports' end along one half, back along the other
proc u_walk {points scan_in_xy ports_xy} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set low [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys]]
    set high [list [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    set long [expr {[lindex $high 0] - [lindex $low 0] >= [lindex $high 1] - [lindex $low 1] ? 0 : 1}]
    set short [expr {1 - $long}]
    set port [lindex $ports_xy $long]
    set outward [expr {abs($port - [lindex $low $long]) <= abs($port - [lindex $high $long])}]
    set by_short [lsort -real -index [expr {$short + 1}] $points]
    set half [expr {[llength $by_short] / 2}]
    set near [lrange $by_short 0 $half-1]
    set far [lrange $by_short $half end]
    set middle [expr {([lindex $low $short] + [lindex $high $short]) / 2.0}]
    if {[lindex $scan_in_xy $short] > $middle} {
        lassign [list $far $near] near far
    }
    return [concat [sweep $near [expr {$long + 1}] [expr {$short + 1}] $outward] \
        [sweep $far [expr {$long + 1}] [expr {$short + 1}] [expr {!$outward}]]]
}

# Collect the scan flops by shift phase and clock port
set groups [dict create]
set skipped {}
set unclocked {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set name [netlist_name [$inst getName]]
    if {[matches $off_chain $name]} {
        lappend skipped $name
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq {}} {
        lappend unclocked $name
        continue
    }
    lassign $root port phase
    dict lappend groups $phase [list $port [list $inst {*}[centre [$inst getBBox]]]]
}
if {[llength $unclocked]} {
    error "[llength $unclocked] scan flops reach no clock port: [lrange $unclocked 0 4]"
}
if {[dict exists $groups {}] && [dict size $groups] > 1} {
    set names [lmap entry [dict get $groups {}] {netlist_name [[lindex $entry 1 0] getName]}]
    error "[llength $names] scan flops reach a clock port without a shift phase: [lrange $names 0 4]"
}
puts "Found [llength [join [dict values $groups]]] scan flops in [dict size $groups] clock groups, [llength $skipped] kept off the chains"

# Take as this level's own chains the scan ports that drive nothing yet
set chains {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        set net [$bterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
            lappend chains $index
        }
    }
}
set chains [lsort -integer $chains]
set group_count [dict size $groups]
puts "Stitching [llength $chains] chains over $group_count groups"

# Give each group its chains, chain c of the level going to group c % groups
set group_list [lsort -dictionary [dict keys $groups]]
set plan {}
foreach group $group_list {
    set group_chains {}
    foreach chain $chains {
        if {($chain - [lindex $chains 0]) % $group_count == [lsearch $group_list $group]} {
            lappend group_chains $chain
        }
    }

    # Share the group's chains between its clock trees in proportion to their flops
    set domains [dict create]
    foreach entry [dict get $groups $group] {
        dict lappend domains [lindex $entry 0] [lindex $entry 1]
    }
    set total [llength [dict get $groups $group]]
    if {$total > $max_length * [llength $group_chains]} {
        error "group $group holds $total flops, more than [llength $group_chains] chains of $max_length can take"
    }
    set shares [dict create]
    set needed 0
    dict for {domain points} $domains {
        dict set shares $domain [expr {max(1, int(ceil([llength $points] / double($max_length))))}]
        incr needed [dict get $shares $domain]
    }

    # Mixing the core and fabric trees makes an unsynchronized path between them in func, so it
    # is done only when the chains cannot be shared out otherwise.
    if {$needed > [llength $group_chains]} {
        puts "WARNING: group $group mixes its clock trees in its chains, [dict keys $domains] need $needed chains of [llength $group_chains]"
        set domains [dict create [join [dict keys $domains] +] [join [dict values $domains]]]
        set shares [dict create [dict keys $domains] [llength $group_chains]]
    } else {
        for {set spare [expr {[llength $group_chains] - $needed}]} {$spare > 0} {incr spare -1} {
            set longest {}
            set longest_length 0
            dict for {domain points} $domains {
                set length [expr {[llength $points] / double([dict get $shares $domain])}]
                if {$length > $longest_length} {
                    set longest $domain
                    set longest_length $length
                }
            }
            dict incr shares $longest
        }
    }

    # Cut each tree into clusters and match them to the ports in order along the edge
    set clusters {}
    dict for {domain points} $domains {
        foreach cluster [bisect $points [dict get $shares $domain]] {
            lappend clusters [list $domain $cluster]
        }
    }
    set ports {}
    foreach chain $group_chains {
        set in_xy [centre [[$block findBTerm "scan_in\[$chain\]"] getBBox]]
        set out_xy [centre [[$block findBTerm "scan_out\[$chain\]"] getBBox]]
        set mean [list [expr {([lindex $in_xy 0] + [lindex $out_xy 0]) / 2}] [expr {([lindex $in_xy 1] + [lindex $out_xy 1]) / 2}]]
        lappend ports [list $chain {*}$mean $in_xy]
    }
    set xs [lmap port $ports {lindex $port 1}]
    set ys [lmap port $ports {lindex $port 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set ports [lsort -real -index $axis $ports]
    set placed {}
    foreach cluster $clusters {
        set points [lindex $cluster 1]
        set mean [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point $axis}]] / [llength $points]}]
        lappend placed [list $mean {*}$cluster]
    }
    foreach port $ports cluster [lsort -real -index 0 $placed] {
        lassign $port chain port_x port_y in_xy
        lassign $cluster mean domain points
        set order [u_walk $points $in_xy [list $port_x $port_y]]

        # Keep a synchronizer's first stage off the end of the chain
        set last [expr {[llength $order] - 1}]
        while {$last >= 0 && [matches $first_stages [netlist_name [[lindex $order $last 0] getName]]]} {
            incr last -1
        }
        if {$last < 0} {
            error "chain $chain holds only synchronizer first stages"
        }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
        lappend plan [list $chain $group $domain $order]
    }
}

# Place a port buffer at its pin, inside the core
proc port_buffer {name bterm} {
    global block buffer_master dbu
    set inst [odb::dbInst_create $block $buffer_master $name]
    lassign [centre [$bterm getBBox]] x y
    set core [$block getCoreArea]
    set x [expr {min(max(round($x * $dbu), [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max(round($y * $dbu), [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Connect each chain: port, input buffer, flops from SI to QN, output buffer, port
set tie_net [$block findNet scan_tie_lo]
set old_constants {}
set wire_total 0.0
set wire_longest 0.0
foreach entry [lsort -integer -index 0 $plan] {
    lassign $entry chain group domain order
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set in_net [$in_term getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in_port_$chain"]
        $in_term connect $in_net
    }
    set buffer [port_buffer scan_in_buffer_$chain $in_term]
    [$buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block scan_chain_${chain}_in]
    [$buffer findITerm Y] connect $previous
    set last_xy [centre [$in_term getBBox]]
    set wire 0.0

    foreach point $order {
        lassign $point inst x y
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $qn connect $previous
        }
        set wire [expr {$wire + abs($x - [lindex $last_xy 0]) + abs($y - [lindex $last_xy 1])}]
        set last_xy [list $x $y]
    }

    # Replace the constant driver of the output port by a buffer from the last flop
    set old_net [$out_term getNet]
    if {$old_net ne "NULL"} {
        $out_term disconnect
        set loads 0
        foreach iterm [$old_net getITerms] {
            incr loads [$iterm isInputSignal]
        }
        foreach iterm [$old_net getITerms] {
            set old [$iterm getInst]
            if {[$iterm isOutputSignal] && $loads == 0 && [regexp {^(BUF|TIE)} [[$old getMaster] getName]]} {
                set old_input [$old findITerm A]
                if {$old_input ne "NULL"} {
                    lappend old_constants [$old_input getNet]
                }
                odb::dbInst_destroy $old
            }
        }
        if {[llength [$old_net getITerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
    }
    set out_net [$block findNet "scan_out\[$chain\]"]
    if {$out_net ne "NULL"} {
        set out_net [odb::dbNet_create $block "scan_out_port_$chain"]
    } else {
        set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    }
    $out_term connect $out_net
    set buffer [port_buffer scan_out_buffer_$chain $out_term]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net

    set out_xy [centre [$out_term getBBox]]
    set wire [expr {$wire + abs([lindex $out_xy 0] - [lindex $last_xy 0]) + abs([lindex $out_xy 1] - [lindex $last_xy 1])}]
    set wire_total [expr {$wire_total + $wire}]
    set wire_longest [expr {max($wire_longest, $wire)}]
    puts [format "chain %3d: group %s %-10s %3d flops, %6.0f um of scan wire" $chain $group $domain [llength $order] $wire]
}
puts [format "Scan wire %.0f um in all, %.0f um on the longest chain" $wire_total $wire_longest]

# Remove the scan tie, and every buffer or constant cell of the old outputs that drives nothing now
set pending [concat $tie_net $old_constants]
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || ![regexp {^(BUF|TIE)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        continue
    }
    set driver [[lindex $iterms 0] getInst]
    set input [$driver findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        lappend pending [$input getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}

# Connect the supplies of the new buffers and legalize
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Find each engine chain behind the top's scan ports, through port buffers
proc port_load {bterm} {
    set net [$bterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set load NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set load $iterm
            }
        }
        if {$load eq "NULL" || [[[$load getInst] getMaster] isBlock]} {
            return $load
        }
        set net [[[$load getInst] findITerm Y] getNet]
    }
    return NULL
}

# Describe one chain in JSON
proc chain_record {chain instance inner phase clock functional length inversion cells} {
    set quoted [join [lmap cell $cells {string cat \" $cell \"}] {, }]
    return [format {{"chain": %d, "scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]", "instance": "%s", "instance_chain": %s, "phase": %s, "clock": "%s", "functional_clock": "%s", "length": %d, "inversion": %d, "lockup_latches": [], "cells": [%s]}} \
        $chain $chain $chain $instance [expr {$inner eq {} ? "null" : $inner}] [expr {$phase eq {} ? "null" : $phase}] \
        $clock $functional $length $inversion $quoted]
}

# Describe this level's own chains
set records [dict create]
set phase_flops [dict create]
foreach entry $plan {
    lassign $entry chain group domain order
    set cells [lmap point $order {netlist_name [[lindex $point 0] getName]}]
    set length [llength $cells]
    set clock [expr {$group eq {} ? $domain : "shift_clk$group"}]
    dict incr phase_flops $group $length
    dict set records $chain [chain_record $chain {} {} $group $clock $domain $length [expr {$length % 2}] $cells]
}

# Describe the chains of each hardened block from its own description
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain] || $chain in $chains} {
        continue
    }
    set load [port_load $bterm]
    if {$load eq "NULL" || ![regexp {^scan_in\[(\d+)\]$} [[$load getMTerm] getName] -> inner]} {
        error "scan_in\[$chain\] reaches no chain of this level or of a block"
    }
    set inst [$load getInst]
    set channel [open [file dirname $build]/[[$inst getMaster] getName]/reports/scan_chains.json]
    set inner_description [json::json2dict [read $channel]]
    close $channel
    set record {}
    foreach candidate [dict get $inner_description chains] {
        if {[dict get $candidate chain] == $inner} {
            set record $candidate
        }
    }
    set phase [lindex [clock_root [$inst findITerm clk]] 1]
    set instance [netlist_name [$inst getName]]
    set length [dict get $record length]
    dict incr phase_flops $phase $length
    dict set records $chain [chain_record $chain $instance $inner $phase shift_clk$phase clk_core $length \
        [dict get $record inversion] [lmap cell [dict get $record cells] {string cat $instance / $cell}]]
}

# Write the chain description
set flops [tcl::mathop::+ 0 {*}[dict values $phase_flops]]
set shares {}
foreach phase [lsort -dictionary [dict keys $phase_flops]] {
    if {$phase ne {}} {
        lappend shares [format {"%s": %d} $phase [dict get $phase_flops $phase]]
    }
}
set channel [open $build/reports/scan_chains.json w]
puts $channel "{\"design\": \"$design\", \"max_length\": $max_length, \"flops\": $flops,"
puts $channel " \"phase_flops\": {[join $shares {, }]},"
puts $channel " \"off_chain\": \[[join [lmap name $skipped {string cat \" $name \"}] {, }]\],"
puts $channel " \"chains\": \["
puts $channel "  [join [lmap chain [lsort -integer [dict keys $records]] {dict get $records $chain}] ",\n  "]"
puts $channel " \]}"
close $channel
puts "Wrote the description of [dict size $records] chains, $flops scan flops"

# Report and save
source flow/scripts/report.tcl
write_db $build/3_3_scan_stitch.odb
