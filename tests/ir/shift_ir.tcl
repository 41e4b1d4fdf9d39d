# Shift-mode static IR drop

set level $::env(LEVEL)
set odb $::env(ODB)
set out $::env(OUT)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set scale 1.25
file mkdir $out

proc fail {message} {
    puts "IR SHIFT FAIL $::level: $message"
    exit 1
}

# Check the inputs
set inputs [list $odb constraints/$level/shift.sdc signoff/$level.limits.toml]
if {$level eq "wendover_ime"} {
    set engine_lib [expr {[info exists ::env(ENGINE_LIB)] && $::env(ENGINE_LIB) ne "" ? \
        $::env(ENGINE_LIB) : "build/ime_engine/views/ime_engine_$corner.lib"}]
    lappend inputs $::env(ENGINE_POWER) $::env(BUMPS) $engine_lib
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    lappend inputs $::env(SPEF)
}
foreach file $inputs {
    if {![file exists $file]} {
        fail "$file does not exist"
    }
}

# Read the limit
# The level's share is given at the measured peak, so at 1.25 times the power it grows by the same factor.
set channel [open signoff/$level.limits.toml]
set limits [read $channel]
close $channel
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} $limits -> share]} {
    fail "no ir_drop_pct in signoff/$level.limits.toml"
}
set limit [expr {$scale * $share}]
puts "limit: $share% of the supply at the measured peak, $limit% at $scale times the power"

# Read the libraries of the corner
suppress_message STA 1212
define_corners $corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_${corner}_nldm_211120.lib.gz]] {
        read_liberty $lib
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
if {$level eq "ime_engine"} {
    foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
        read_liberty $lib_dir/$macro.lib
    }
} else {
    read_liberty $engine_lib
}

# Read the database
if {[catch {read_db $odb} message]} {
    fail "$odb could not be read: $message"
}
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set ::clock_tree_built $routed
puts "read $odb ([expr {$routed ? "routed" : "placed"}])"

# Read the shift constraints
if {[catch {read_sdc constraints/$level/shift.sdc} message]} {
    fail "constraints/$level/shift.sdc stopped: $message"
}
sta::update_generated_clks

# Give M8 and M9 the resistance that the platform leaves out
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Load the wires
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set wires "extracted wires from $::env(SPEF)"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    set wires "extracted wires"
} else {
    estimate_parasitics -placement
    set wires "wires estimated from placement"
}
puts "parasitics: $wires"

# Hold the functional inputs
set_power_activity -input -density 0

# Shift random data through every chain
# Each flop or lockup latch on a chain changes its output with probability 0.5 at each active
# edge of its own phase clock. The clock nets take their activity from the clocks themselves.
set shift_clocks [get_clocks shift_clk*]
if {![llength $shift_clocks]} {
    fail "constraints/$level/shift.sdc defines no shift clock"
}
set chain_cells 0
foreach clock $shift_clocks {
    set density [expr {0.5 / [get_property $clock period]}]
    set pins {}
    foreach cell [all_registers -clock $clock -cells] {
        if {[string match {SDFH*} [get_property $cell ref_name]] || [string match {DHL*} [get_property $cell ref_name]]} {
            lappend pins {*}[get_pins -of_objects $cell -filter "direction == output"]
            incr chain_cells
        }
    }
    if {[llength $pins]} {
        set_power_activity -pins $pins -density $density
    }
    puts [format "%s: %d chain cells at %.1f MHz" [get_name $clock] [llength $pins] [expr {1e6 / [get_property $clock period]}]]
}
if {!$chain_cells} {
    fail "no scan flop on a shift clock"
}
set_power_activity -input_ports [get_ports scan_in*] -density $density

# Scale every instance's power
# The SRAMs take the specification's shift figure in place of their Liberty power, and each engine
# the total of the engine's own run.
set sram_power 0.2e-3
if {$level eq "wendover_ime"} {
    set channel [open $::env(ENGINE_POWER)]
    set engine_power [string trim [read $channel]]
    close $channel
    if {![string is double -strict $engine_power] || $engine_power <= 0} {
        fail "$::env(ENGINE_POWER) holds no engine power"
    }
    puts [format "engine: %.2f mW from %s" [expr {1e3 * $engine_power}] $::env(ENGINE_POWER)]
}
set total 0.0
set srams 0
set engines 0
set channel [open $out/instances.tsv w]
foreach cell [get_cells *] {
    set instance [sta::sta_to_db_inst $cell]
    set master [[$instance getMaster] getName]
    if {[regexp {^fake(ram|regfile)_} $master]} {
        set power $sram_power
        incr srams
    } elseif {$master eq "ime_engine"} {
        set power $engine_power
        incr engines
    } else {
        set power [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
    }
    set total [expr {$total + $power}]
    set box [$instance getBBox]
    puts $channel [join [list [$instance getName] $master $power [ord::dbu_to_microns [$box xMin]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] \
        [$instance getOrient]] \t]
    set_pdnsim_inst_power -inst [$instance getName] -power [expr {$scale * $power}]
}
close $channel
puts [format "shift power: %.2f mW (%d SRAMs, %d engines), %.2f mW at %s times" \
    [expr {1e3 * $total}] $srams $engines [expr {1e3 * $scale * $total}] $scale]
report_power > $out/power.rpt
set channel [open $out/power.txt w]
puts $channel $total
close $channel

# Write the bump sources
# Each source point of the floorplan's list becomes a 2 um square on its M9 strap.
set supply [dict get {SS 0.63 TT 0.70 FF 0.77} $corner]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set sources {}
if {$level eq "wendover_ime"} {
    set channel [open $::env(BUMPS)]
    set bumps [read $channel]
    close $channel
    foreach {net volts} [list VDD $supply VSS 0.0] {
        set points {}
        if {[regexp -line "^sources\\.$net = (.*)\$" $bumps -> list]} {
            foreach {- x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list] {
                lappend points "$x,$y,2.0,$volts"
            }
        }
        if {![llength $points]} {
            fail "$::env(BUMPS) gives no M9 source for $net"
        }
        dict set sources $net $out/$net.vsrc
        set channel [open $out/$net.vsrc w]
        puts $channel [join $points \n]
        close $channel
        puts "$net: [llength $points] source points from $::env(BUMPS)"
    }
}

# Solve each rail
set results {}
foreach net {VDD VSS} {
    set arguments [list -net $net -voltage_file $out/$net.voltage.csv -error_file $out/$net.errors]
    if {[dict exists $sources $net]} {
        lappend arguments -vsrc [dict get $sources $net]
    }
    puts "solving $net"
    utl::teeStringBegin
    set failed [catch {analyze_power_grid {*}$arguments} message]
    set report [utl::teeStringEnd]
    if {$failed} {
        fail "analyze_power_grid on $net stopped: $message"
    }
    if {![regexp {Worstcase IR drop: (\S+) V} $report -> drop] || ![regexp {Percentage drop\s*: (\S+) %} $report -> percent]} {
        fail "no drop in the report of $net"
    }

    # Find the worst instance
    set worst ""
    set channel [open $out/$net.voltage.csv]
    gets $channel
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] name - layer x y volts
        set off [expr {abs($volts - ($net eq "VDD" ? $supply : 0.0))}]
        if {$worst eq "" || $off > [lindex $worst 0]} {
            set worst [list $off $name $x $y]
        }
    }
    close $channel
    if {$worst eq ""} {
        fail "$out/$net.voltage.csv lists no instance"
    }
    dict set results $net [list $percent $drop {*}$worst]
}

# Judge each rail against the level's share
set verdict PASS
set figures {}
set channel [open $out/drop.txt w]
dict for {net result} $results {
    lassign $result percent drop - name x y
    set state [expr {$percent <= $limit ? "within" : "over"}]
    if {$state eq "over"} {
        set verdict FAIL
    }
    puts [format "%s %s: %.2f mV, %.2f%% at %s times the shift power, %s %.2f%%; worst at %s (%s, %s)" \
        $level $net [expr {1e3 * $drop}] $percent $scale $state $limit $name $x $y]
    lappend figures [format "%s %.2f%%" $net $percent]
    puts $channel "$net $percent $supply $name $x $y"
}
close $channel
set basis [format "%s database, %s, typical SRAM power, %s corner (%.2f V): an estimate" \
    [expr {$routed ? "routed" : "placed"}] $wires $corner $supply]
puts [format "IR SHIFT %s %s: %s against %.2f%% at %s times %.2f mW (%s)" $verdict $level [join $figures {, }] \
    $limit $scale [expr {1e3 * $total}] $basis]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
