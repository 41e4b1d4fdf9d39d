# Hand-off scan chain file
package require json

set odb_file $::env(ODB)
set chain_file $::env(CHAIN_FILE)
set block_files [expr {[info exists ::env(BLOCK_CHAINS)] ? $::env(BLOCK_CHAINS) : ""}]
set_thread_count $::env(THREADS)
foreach file [concat $odb_file $block_files] {
    if {![file exists $file]} {
        puts "HANDOFF FAIL: $file does not exist"
        exit 1
    }
}

# Read the database and the chain files of the hardened blocks
read_db $odb_file
set block [ord::get_db_block]
set design [$block getName]
set block_chains [dict create]
foreach file $block_files {
    set channel [open $file]
    set description [json::json2dict [read $channel]]
    close $channel
    foreach chain [dict get $description chains] {
        dict set block_chains [dict get $description design] [dict get $chain chain] $chain
    }
    puts "Read the chains of [dict get $description design] from $file"
}

proc netlist_name {name} {
    return [string map {\\ {}} $name]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Find the shift phase of a clock gate by name, or by the enable behind a clone's ENA pin
# The tree and the repairs may clone a phase gate under a new name, and the repairs may buffer
# its enable, so the enable net is followed back through buffers to the phase gate's own net.
proc gate_phase {inst} {
    if {[regexp {u_phase(\d+)\.} [$inst getName] -> phase]} {
        return $phase
    }
    set enable [$inst findITerm ENA]
    if {$enable eq "NULL"} {
        return {}
    }
    set net [$enable getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        if {[regexp {u_phase(\d+)\.} [$net getName] -> phase]} {
            return $phase
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            return {}
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return {}
}

# Follow a clock pin back through buffers and clock gates to a clock port
# A group or engine clock mux (AO22, functional clock on A1, shift clock on B1) gives the port
# behind A1 and the phase of the shift clock gate behind B1.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 48 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] {}]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        set phase [gate_phase $inst]
        if {$phase ne {}} {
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

# Find where a scan net leads, through buffers and inverters, with the inversions on the way
proc scan_loads {net parity} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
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
        if {[string match SDF* $master] && $pin eq "SI"} {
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

# Follow one scan net to exactly one next stage
proc next_stage {net parity chain count} {
    set loads [scan_loads $net $parity]
    if {[llength $loads] != 1} {
        error "chain $chain has [llength $loads] scan loads on [netlist_name [$net getName]] after $count cells"
    }
    return [lindex $loads 0]
}

proc quoted {names} {
    return [join [lmap name $names {string cat \" $name \"}] {, }]
}

proc json_value {value} {
    return [expr {$value eq {} ? "null" : $value}]
}

# Trace every chain from its scan_in port to its scan_out port
set records {}
set flops 0
foreach bterm [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]] {
    if {![regexp {^scan_in\[(\d+)\]$} $bterm -> chain]} {
        continue
    }
    set net [[$block findBTerm $bterm] getNet]
    if {$net eq "NULL"} {
        error "scan_in\[$chain\] is not connected"
    }
    lassign [next_stage $net 0 $chain 0] kind object parity

    # Take a block's chain from the block's own chain file
    if {$kind eq "block"} {
        set inst [$object getInst]
        set master [[$inst getMaster] getName]
        regexp {\[(\d+)\]} [[$object getMTerm] getName] -> inner
        if {![dict exists $block_chains $master $inner]} {
            error "chain $chain enters $master [netlist_name [$inst getName]] at chain $inner, which no block chain file describes"
        }
        set inner_chain [dict get $block_chains $master $inner]
        set out_pin [$inst findITerm "scan_out\[$inner\]"]
        lassign [next_stage [$out_pin getNet] $parity $chain [dict get $inner_chain length]] kind port parity
        if {$kind ne "port" || [$port getName] ne "scan_out\[$chain\]"} {
            error "chain $chain leaves [netlist_name [$inst getName]] for [expr {$kind eq "port" ? [$port getName] : "a $kind"}], not scan_out\[$chain\]"
        }
        lassign [clock_root [$inst findITerm clk]] functional phase
        if {$phase eq {}} {
            error "chain $chain: the clock of [netlist_name [$inst getName]] reaches no shift phase"
        }
        set instance [netlist_name [$inst getName]]
        set cells [lmap cell [dict get $inner_chain cells] {string cat $instance / $cell}]
        set length [llength $cells]
        set inversion [expr {$parity ^ [dict get $inner_chain inversion]}]
        lappend records [format {{"chain": %d, "scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]", "level": "%s", "instance": "%s", "instance_chain": %d, "clock": "shift_clk%s", "phase": %s, "functional_clock": "%s", "length": %d, "inversion": %d, "lockup_latches": [%s], "cells": [%s]}} \
            $chain $chain $chain $master $instance $inner $phase $phase $functional $length $inversion \
            [quoted [lmap latch [dict get $inner_chain lockup_latches] {string cat $instance / $latch}]] [quoted $cells]]
        incr flops $length
        continue
    }

    # Walk this level's own chain flop by flop
    set cells {}
    set latches {}
    set roots {}
    while {$kind ne "port"} {
        if {$kind eq "block"} {
            error "chain $chain runs into block [netlist_name [[$object getInst] getName]] after [llength $cells] cells"
        }
        set name [netlist_name [$object getName]]
        if {$kind eq "flop"} {
            lappend cells $name
            set root [clock_root [$object findITerm CLK]]
            if {$root eq {}} {
                error "chain $chain: the clock of $name reaches no clock port"
            }
            dict set roots $root 1
            set output [$object findITerm QN]
            if {$output eq "NULL"} {
                set output [$object findITerm Q]
            } else {
                set parity [expr {$parity ^ 1}]
            }
        } else {
            lappend latches $name
            set output [$object findITerm Q]
        }
        if {[llength $cells] > 100000} {
            error "chain $chain does not end"
        }
        lassign [next_stage [$output getNet] $parity $chain [llength $cells]] kind object parity
    }
    if {[$object getName] ne "scan_out\[$chain\]"} {
        error "chain $chain ends at [$object getName]"
    }
    if {[dict size $roots] != 1} {
        error "chain $chain runs on [dict size $roots] clocks: [dict keys $roots]"
    }
    lassign [lindex [dict keys $roots] 0] functional phase
    set clock [expr {$phase eq {} ? $functional : "shift_clk$phase"}]
    lappend records [format {{"chain": %d, "scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]", "level": "%s", "instance": "", "instance_chain": null, "clock": "%s", "phase": %s, "functional_clock": "%s", "length": %d, "inversion": %d, "lockup_latches": [%s], "cells": [%s]}} \
        $chain $chain $chain $design $clock [json_value $phase] $functional [llength $cells] $parity [quoted $latches] [quoted $cells]]
    incr flops [llength $cells]
}
if {[llength $records] == 0} {
    error "$design has no scan_in ports"
}

# Write the chain file
file mkdir [file dirname $chain_file]
set channel [open $chain_file w]
puts $channel "{\"design\": \"$design\", \"chain_count\": [llength $records], \"flops\": $flops, \"chains\": \["
puts $channel "  [join $records ",\n  "]"
puts $channel "\]}"
close $channel
puts "Wrote [llength $records] chains of $design, $flops scan flops, to $chain_file"
