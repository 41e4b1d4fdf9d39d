# Hand-off chain file check
package require json

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "ime_engine"}]
set chain_file [expr {[info exists ::env(CHAIN_FILE)] ? $::env(CHAIN_FILE) : "build/handoff/$level/${level}_scan_chains.json"}]
set description_file [expr {[info exists ::env(CHAINS)] ? $::env(CHAINS) : "build/$level/reports/scan_chains.json"}]
set sim_dir [expr {[info exists ::env(SIM)] ? $::env(SIM) : "build/scan/$level"}]
set failures 0

# Report one check
proc target {name ok detail} {
    global failures
    if {$ok} {
        puts "pass  $name: $detail"
    } else {
        puts "FAIL  $name: $detail"
        incr failures
    }
}

proc read_file {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# Escape each level of a hierarchical cell name as the bench does
proc reference {name} {
    set parts {}
    foreach part [split $name /] {
        if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $part]} {
            lappend parts $part
        } else {
            lappend parts "\\$part "
        }
    }
    return "dut.[join $parts .]"
}

# Read the chain file, the description and the simulation's bench and log
puts "Checking the chain file $chain_file against the scan simulation in $sim_dir"
foreach file [list $chain_file $description_file $sim_dir/sim.log $sim_dir/chains.svh $sim_dir/dut.svh] {
    if {![file exists $file]} {
        puts "FAIL  input: $file does not exist"
        puts "CHAIN FILE FAIL: $level"
        exit 1
    }
}
foreach {name file} [list handed $chain_file described $description_file] {
    if {[catch {set $name [json::json2dict [read_file $file]]} message]} {
        puts "FAIL  input: $file does not parse, $message"
        puts "CHAIN FILE FAIL: $level"
        exit 1
    }
}
set fields {chain scan_in scan_out level instance instance_chain clock phase functional_clock length inversion lockup_latches cells}
set by_number [dict create]
foreach chain [expr {[dict exists $handed chains] ? [dict get $handed chains] : {}}] {
    foreach field $fields {
        if {![dict exists $chain $field]} {
            puts "FAIL  input: a chain of $chain_file has no $field"
            puts "CHAIN FILE FAIL: $level"
            exit 1
        }
    }
    dict set by_number [dict get $chain chain] $chain
}
if {![dict exists $handed design] || [dict size $by_number] == 0} {
    puts "FAIL  input: $chain_file names no design or no chain"
    puts "CHAIN FILE FAIL: $level"
    exit 1
}
puts "read [dict size $by_number] chains from the chain file and [llength [dict get $described chains]] from $description_file"

# Require a passing simulation of as many chains and flops
set flops 0
foreach chain [dict get $handed chains] {
    incr flops [llength [dict get $chain cells]]
}
set passed [regexp -line {^SCAN SIM PASS: (\d+) chains, (\d+) flops} [read_file $sim_dir/sim.log] -> sim_chains sim_flops]
target simulation $passed [expr {$passed ? "SCAN SIM PASS, $sim_chains chains, $sim_flops flops" : "no SCAN SIM PASS line in $sim_dir/sim.log"}]
target design [expr {[dict get $handed design] eq $level && [dict get $described design] eq $level}] \
    "chain file of [dict get $handed design], description of [dict get $described design], level $level"
target counts [expr {$passed && [dict size $by_number] == $sim_chains && $flops == $sim_flops && [dict size $by_number] == [llength [dict get $handed chains]]}] \
    "[dict size $by_number] chains and $flops flops in the chain file"

# Compare each chain with the description the bench was written from
set faults {}
foreach chain [dict get $described chains] {
    set number [dict get $chain chain]
    if {![dict exists $by_number $number]} {
        lappend faults "chain $number missing"
        continue
    }
    set entry [dict get $by_number $number]
    foreach field {scan_in scan_out instance instance_chain phase clock functional_clock length inversion lockup_latches} {
        if {[dict get $entry $field] ne [dict get $chain $field]} {
            lappend faults "chain $number $field"
        }
    }
    if {[dict get $entry instance] eq "" && [dict get $entry level] ne $level} {
        lappend faults "chain $number level [dict get $entry level]"
    }
    if {[dict get $entry length] != [llength [dict get $entry cells]]} {
        lappend faults "chain $number length [dict get $entry length] against [llength [dict get $entry cells]] cells"
    }
    set position 0
    foreach cell [dict get $entry cells] want [dict get $chain cells] {
        if {$cell ne $want} {
            lappend faults "chain $number position $position holds $cell, described $want"
            break
        }
        incr position
    }
}
target description [expr {[llength $faults] == 0}] "[llength $faults] fields or cells differ [lrange $faults 0 3]"

# Compare each chain with the bench's chain table
set table [read_file $sim_dir/chains.svh]
set bench [dict create]
foreach name {PORT OFFSET LENGTH INVERSION PHASE} {
    foreach {-> index value} [regexp -all -inline -line "^\\s*$name\\\[(\\d+)\\\] = (\\d+);" $table] {
        dict set bench $index $name $value
    }
}
set faults {}
set probes {}
dict for {index row} $bench {
    set number [dict get $row PORT]
    if {![dict exists $by_number $number]} {
        lappend faults "bench chain $number missing"
        continue
    }
    set entry [dict get $by_number $number]
    set phase [expr {[dict get $entry phase] eq "null" ? 0 : [dict get $entry phase]}]
    foreach {name value} [list LENGTH [dict get $entry length] INVERSION [dict get $entry inversion] PHASE $phase] {
        if {[dict get $row $name] != $value} {
            lappend faults "chain $number $name [dict get $row $name], $value in the chain file"
        }
    }

    # List the flop probes the bench reads for this chain
    set instance [dict get $entry instance]
    set position 0
    foreach cell [dict get $entry cells] {
        if {$instance eq ""} {
            lappend probes [list [expr {[dict get $row OFFSET] + $position}] [reference $cell].QN $number $cell]
        } else {
            lappend probes [list [expr {[dict get $row OFFSET] + $position}] \
                "[reference $instance].chain_[dict get $entry instance_chain]\[$position\]" $number $cell]
        }
        incr position
    }
}
target bench_table [expr {[dict size $bench] == [dict size $by_number] && [llength $faults] == 0}] \
    "[dict size $bench] chains in the bench, [llength $faults] fields differ [lrange $faults 0 3]"

# Compare the shift order with the probes the bench checked after the load
set text [read_file $sim_dir/dut.svh]
set start [string first "task automatic read_outputs;" $text]
set body [string range $text $start [string first "endtask" $text $start]]
set read [dict create]
foreach {-> index name} [regexp -all -inline -line {^\s*probe\[(\d+)\] = (.*);$} $body] {
    dict set read $index $name
}
set faults {}
foreach probe $probes {
    lassign $probe index name number cell
    if {![dict exists $read $index] || [dict get $read $index] ne $name} {
        lappend faults "chain $number $cell"
    }
}
target shift_order [expr {[llength $faults] == 0 && [dict size $read] == [llength $probes]}] \
    "[dict size $read] flops probed, [llength $faults] out of place [lrange $faults 0 2]"

if {$failures} {
    puts "CHAIN FILE FAIL: $level, $failures checks missed"
    exit 1
}
puts "CHAIN FILE PASS: $level, [dict size $by_number] chains, $flops flops"
