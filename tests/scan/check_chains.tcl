# Scan chain check
package require json

set level $::env(LEVEL)
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/$level/3_3_scan_stitch.odb"}]
set description_file [expr {[info exists ::env(CHAINS)] ? $::env(CHAINS) : "build/$level/reports/scan_chains.json"}]
set max_length 600
set max_share 30.0
set failures 0

# Report one target
proc target {name ok detail} {
    global failures
    if {$ok} {
        puts "pass  $name: $detail"
    } else {
        puts "FAIL  $name: $detail"
        incr failures
    }
}

proc netlist_name {name} {
    return [string map {\\ {}} $name]
}

proc matches {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Read the database and the description
foreach file [list $odb_file $description_file] {
    if {![file exists $file]} {
        puts "FAIL  input: $file does not exist"
        exit 1
    }
}
read_db $odb_file
set block [ord::get_db_block]
set channel [open $description_file]
set description [json::json2dict [read $channel]]
close $channel
puts "Checking [llength [dict get $description chains]] chains of $level in $odb_file against $description_file"

# Find the shift phase behind a clock pin: the shift clock gate reached through the B1 input of
# a clock mux, or none when the pin reaches a clock port first
proc phase_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return {}
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return ?
        }
        set inst [$driver getInst]
        if {[regexp {u_phase(\d+)\.} [$inst getName] -> phase]} {
            return $phase
        }
        set input NULL
        foreach pin {B1 CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} {
                break
            }
        }
        if {$input eq "NULL"} {
            return ?
        }
        set net [$input getNet]
    }
    return ?
}

# Find where a scan net leads, through buffers and inverters: scan inputs, latch inputs, block
# scan pins and output ports, each with the inversions on the way
proc scan_loads {net parity} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm $parity]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found [list flop $inst $parity]
        } elseif {[string match DHL* $master] && $pin eq "D"} {
            lappend found [list latch $inst $parity]
        } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
            lappend found [list block $iterm $parity]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[scan_loads $output [expr {$parity ^ [string match INV* $master]}]]
            }
        }
    }
    return $found
}

# Sort the scan flops of the level
set off_chain [dict get $description off_chain]
set first_stages {*u_sync.first*}
set kept_off {u_shift_clocks.* u_core_reset.* u_fabric_reset.* u_core_reset_in_fabric.* u_fabric_reset_in_core.*}
set all_flops [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set all_flops [netlist_name [$inst getName]] 0
    }
}

# Trace each chain of this level from its input port
set phase_flops [dict create]
set longest 0
set parity_faults {}
set order_faults {}
set trace_faults {}
set latch_faults {}
set end_faults {}
set off_faults {}
foreach chain [dict get $description chains] {
    set index [dict get $chain chain]
    set in_term [$block findBTerm "scan_in\[$index\]"]
    set out_name "scan_out\[$index\]"
    set longest [expr {max($longest, [dict get $chain length])}]

    # Follow a block's chain through its scan pins only
    if {[dict get $chain instance] ne ""} {
        set loads [scan_loads [$in_term getNet] 0]
        set ok [expr {[llength $loads] == 1 && [lindex $loads 0 0] eq "block"}]
        if {$ok} {
            set pin [lindex $loads 0 1]
            set ok [expr {[netlist_name [[$pin getInst] getName]] eq [dict get $chain instance]}]
            regexp {\[(\d+)\]} [[$pin getMTerm] getName] -> inner
            set out_pin [[$pin getInst] findITerm "scan_out\[$inner\]"]
            set loads [scan_loads [$out_pin getNet] 0]
            set ok [expr {$ok && [llength $loads] == 1 && [lindex $loads 0 0] eq "port" && [[lindex $loads 0 1] getName] eq $out_name}]
            if {$ok && [lindex $loads 0 2]} {
                lappend parity_faults "$index (inverted at the top)"
            }
            set phase [phase_of [[$pin getInst] findITerm clk]]
            if {$phase ne [dict get $chain phase]} {
                lappend latch_faults "$index on phase $phase, described [dict get $chain phase]"
            }
            dict incr phase_flops $phase [dict get $chain length]
        }
        if {!$ok} {
            lappend trace_faults "$index does not run straight through [dict get $chain instance]"
        }
        continue
    }

    # Walk the chain flop by flop
    set net [$in_term getNet]
    set parity 0
    set cells {}
    set phases {}
    set kinds {}
    set ended 0
    while {$net ne "NULL" && [llength $cells] <= 2 * $max_length} {
        set loads [scan_loads $net $parity]
        if {[llength $loads] != 1} {
            lappend trace_faults "$index has [llength $loads] scan loads on [netlist_name [$net getName]] after [llength $cells] cells"
            break
        }
        lassign [lindex $loads 0] kind object parity
        if {$kind eq "port"} {
            if {[$object getName] ne $out_name} {
                lappend trace_faults "$index ends at [$object getName]"
            }
            set ended 1
            break
        }
        if {$kind eq "block"} {
            lappend trace_faults "$index runs into block [[$object getInst] getName]"
            break
        }
        set name [netlist_name [$object getName]]
        if {$kind eq "flop"} {
            if {[dict exists $all_flops $name]} {
                dict incr all_flops $name
            }
            if {[matches $kept_off $name]} {
                lappend off_faults $name
            }
            set parity [expr {$parity ^ 1}]
            set net [[$object findITerm QN] getNet]
        } else {
            set net [[$object findITerm Q] getNet]
        }
        lappend cells $name
        lappend kinds $kind
        lappend phases [phase_of [$object findITerm CLK]]
    }
    if {!$ended} {
        continue
    }
    set flops {}
    foreach cell $cells kind $kinds {
        if {$kind eq "flop"} {
            lappend flops $cell
        }
    }

    # Compare with the description
    if {$flops ne [dict get $chain cells] || [llength $flops] != [dict get $chain length]} {
        set position 0
        while {[lindex $flops $position] eq [lindex [dict get $chain cells] $position]} {
            incr position
        }
        lappend order_faults "$index differs at position $position: [lindex $flops $position] in the database, [lindex [dict get $chain cells] $position] described"
    }
    if {$parity != [dict get $chain inversion]} {
        lappend parity_faults "$index inverts $parity, described [dict get $chain inversion]"
    }
    if {[matches $first_stages [lindex $flops end]]} {
        lappend end_faults "$index ends on [lindex $flops end]"
    }

    # Require a lockup latch, clocked by the receiver, on every step into a later phase
    set sender {}
    set latch {}
    foreach cell $cells kind $kinds phase $phases {
        if {$kind eq "latch"} {
            set latch $phase
            continue
        }
        if {$sender ne {} && $phase ne {} && $phase > $sender && $latch ne $phase} {
            lappend latch_faults "$index steps from phase $sender to $phase at $cell without a latch on $phase"
        }
        if {$phase ne [dict get $chain phase] && [dict get $chain phase] ne "null"} {
            lappend latch_faults "$index has $cell on phase $phase, described [dict get $chain phase]"
        }
        set sender $phase
        set latch {}
        dict incr phase_flops $phase
    }
}

# Judge the targets
target chain_trace [expr {[llength $trace_faults] == 0}] "[llength $trace_faults] chains broken [lrange $trace_faults 0 2]"
target chain_order [expr {[llength $order_faults] == 0}] "[llength $order_faults] chains differ from the description [lrange $order_faults 0 1]"
target chain_parity [expr {[llength $parity_faults] == 0}] "[llength $parity_faults] chains with another inversion [lrange $parity_faults 0 2]"
target chain_length [expr {$longest <= $max_length}] "longest chain $longest flops, limit $max_length"
set missing {}
set repeated {}
dict for {name count} $all_flops {
    if {$count == 0 && [lsearch -exact $off_chain $name] < 0} {
        lappend missing $name
    } elseif {$count > 1} {
        lappend repeated $name
    }
}
target chain_cover [expr {[llength $missing] + [llength $repeated] == 0}] \
    "[dict size $all_flops] scan flops, [llength $missing] on no chain [lrange $missing 0 2], [llength $repeated] on two"
target off_chain [expr {[llength $off_faults] == 0}] "[llength $off_faults] flops of the phase counter or a reset synchronizer on a chain [lrange $off_faults 0 2]"
target chain_ends [expr {[llength $end_faults] == 0}] "[llength $end_faults] chains end on a synchronizer first stage [lrange $end_faults 0 2]"
target lockup_latches [expr {[llength $latch_faults] == 0}] "[llength $latch_faults] phase faults [lrange $latch_faults 0 2]"

# Judge the phase shares where the phases are known
set total [tcl::mathop::+ 0 {*}[dict values $phase_flops]]
if {[dict exists $phase_flops {}]} {
    puts "note  phase_share: the chains of $level share one clock, whose phase the top sets"
} else {
    set shares [lmap phase [lsort [dict keys $phase_flops]] {format "%s %.1f%%" $phase [expr {100.0 * [dict get $phase_flops $phase] / $total}]}]
    set worst [tcl::mathfunc::max {*}[lmap phase [dict keys $phase_flops] {expr {100.0 * [dict get $phase_flops $phase] / $total}}]]
    target phase_share [expr {$worst <= $max_share}] "$total scan flops by phase: [join $shares {, }], limit $max_share%"
}

puts "$failures scan targets missed"
exit [expr {$failures > 0}]
