# Functional and capture static IR drop

set level $::env(LEVEL)
set odb $::env(ODB)
set out $::env(OUT)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set label "IR [string toupper $mode]"
set scale 1.25
file mkdir $out

proc fail {message} {
    puts "$::label FAIL $::level: $message"
    exit 1
}

# Check the inputs
if {$mode ni {func capture}} {
    fail "MODE is $mode, not func or capture"
}
set inputs [list $odb constraints/$level/$mode.sdc signoff/$level.limits.toml]
if {$mode eq "func"} {
    lappend inputs $::env(ACTIVITY)
}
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

# Read the mode's constraints
if {[catch {read_sdc constraints/$level/$mode.sdc} message]} {
    fail "constraints/$level/$mode.sdc stopped: $message"
}
set core_clock [get_clocks -quiet [expr {$level eq "ime_engine" ? "clk" : "clk_core"}]]
if {![llength $core_clock]} {
    fail "constraints/$level/$mode.sdc defines no core clock"
}
set period [get_property $core_clock period]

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

# Find the register outputs
set outputs {}
foreach cell [get_cells *] {
    if {[regexp {^(DFF|SDF|DHL)} [get_property $cell ref_name]]} {
        dict set outputs [regsub {_reg$} [get_full_name $cell] {}] \
            [get_pins -of_objects $cell -filter "direction == output"]
    }
}
if {![dict size $outputs]} {
    fail "$odb holds no register"
}
set data_inputs {}
foreach port [get_ports *] {
    if {[get_property $port direction] eq "input" && ![llength [get_clocks -quiet [get_full_name $port]]]} {
        lappend data_inputs $port
    }
}

# Read the workload's activity
# Each line gives a bit's toggles a core cycle in every candidate window, named as synthesis
# names the register that holds it. A register without a line takes the window's mean.
set windows {}
set activity {}
if {$mode eq "func"} {
    set channel [open $::env(ACTIVITY)]
    set header [gets $channel]
    while {[gets $channel line] >= 0} {
        dict set activity [lindex $line 0] [lrange $line 1 end]
    }
    close $channel
    foreach word [lrange $header 1 end] {
        if {[regexp {^(\d+):([0-9.]+)$} $word -> index start]} {
            lappend windows [list $index $start]
        }
    }
    regexp {window_cycles=(\d+)} $header -> window_cycles
    if {![llength $windows] || ![info exists window_cycles] || ![dict size $activity]} {
        fail "$::env(ACTIVITY) gives no window"
    }
    set matched 0
    dict for {name pins} $outputs {
        incr matched [dict exists $activity $name]
    }
    puts [format "activity: %d windows of %d core cycles from %s, %d of %d registers matched by name" \
        [llength $windows] $window_cycles $::env(ACTIVITY) $matched [dict size $outputs]]
    if {$matched < 0.95 * [dict size $outputs]} {
        fail "only $matched of [dict size $outputs] registers have an activity in $::env(ACTIVITY)"
    }
} else {
    set windows [list [list random 0]]
}

# Sum the power of every instance
# The SRAMs take the specification's functional figure in place of their Liberty power, in capture
# too since its clocks run at speed, and each engine the total of the engine's own run.
if {$level eq "wendover_ime"} {
    set channel [open $::env(ENGINE_POWER)]
    set engine_power [string trim [read $channel]]
    close $channel
    if {![string is double -strict $engine_power] || $engine_power <= 0} {
        fail "$::env(ENGINE_POWER) holds no engine power"
    }
    puts [format "engine: %.2f mW from %s" [expr {1e3 * $engine_power}] $::env(ENGINE_POWER)]
}
proc instance_powers {} {
    set powers {}
    foreach cell [get_cells *] {
        set instance [sta::sta_to_db_inst $cell]
        set master [[$instance getMaster] getName]
        if {$master eq "fakeram_256x128"} {
            set power 3e-3
        } elseif {[regexp {^fake(ram|regfile)_} $master]} {
            set power 2e-3
        } elseif {$master eq "ime_engine"} {
            set power $::engine_power
        } else {
            set power [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
        }
        lappend powers [$instance getName] $power
    }
    return $powers
}

# Set each window's activity and keep the peak
set peak ""
set column 0
foreach window $windows {
    lassign $window index start
    if {$mode eq "func"} {
        set sum 0.0
        dict for {name pins} $outputs {
            if {[dict exists $activity $name]} {
                set sum [expr {$sum + [lindex [dict get $activity $name] $column]}]
            }
        }
        set mean [expr {$sum / $matched}]
        dict for {name pins} $outputs {
            set value [expr {[dict exists $activity $name] ? [lindex [dict get $activity $name] $column] : $mean}]
            set_power_activity -pins $pins -density [expr {$value / $period}]
        }
        foreach port $data_inputs {
            set name [get_full_name $port]
            set value [expr {[dict exists $activity $name] ? [lindex [dict get $activity $name] $column] : 0.0}]
            set_power_activity -input_ports $port -density [expr {$value / $period}]
        }
    } else {
        # Capture launches from a random state, so every register toggles with probability 0.5 at
        # each core edge, as if the at-speed pulses never stopped. The tester holds the inputs.
        set_power_activity -input -density 0
        dict for {name pins} $outputs {
            set_power_activity -pins $pins -density [expr {0.5 / $period}]
        }
    }
    set powers [instance_powers]
    set total 0.0
    foreach {name power} $powers {
        set total [expr {$total + $power}]
    }
    puts [format "window %s at %s ns: %.2f mW" $index $start [expr {1e3 * $total}]]
    if {$peak eq "" || $total > [lindex $peak 0]} {
        set peak [list $total $index $start $powers]
    }
    incr column
}
lassign $peak total index start powers
set srams 0
set engines 0
set channel [open $out/instances.tsv w]
foreach {name power} $powers {
    set instance [$block findInst $name]
    set master [[$instance getMaster] getName]
    incr srams [regexp {^fake(ram|regfile)_} $master]
    incr engines [expr {$master eq "ime_engine"}]
    set box [$instance getBBox]
    puts $channel [join [list $name $master $power [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [$instance getOrient]] \t]
    set_pdnsim_inst_power -inst $name -power [expr {$scale * $power}]
}
close $channel
puts [format "%s power: %.2f mW in window %s at %s ns (%d SRAMs, %d engines), %.2f mW at %s times" $mode \
    [expr {1e3 * $total}] $index $start $srams $engines [expr {1e3 * $scale * $total}] $scale]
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
# The capture figure assumes at-speed pulses without end, so it is only written here: the
# both-level step spreads a burst of pulses over the workload's window and judges that.
set verdict PASS
set figures {}
set channel [open $out/drop.txt w]
dict for {net result} $results {
    lassign $result percent drop - name x y
    set state [expr {$percent <= $limit ? "within" : "over"}]
    if {$state eq "over"} {
        set verdict FAIL
    }
    puts [format "%s %s: %.2f mV, %.2f%% at %s times the %s power, %s %.2f%%; worst at %s (%s, %s)" \
        $level $net [expr {1e3 * $drop}] $percent $scale $mode $state $limit $name $x $y]
    lappend figures [format "%s %.2f%%" $net $percent]
    puts $channel "$net $percent $supply $name $x $y"
}
close $channel
set estimate [expr {$level eq "ime_engine" ? "typical SRAM power" : "the engine's abstract and typical SRAM power"}]
set basis [format "%s database, %s, %s, %s corner (%.2f V): an estimate" \
    [expr {$routed ? "routed" : "placed"}] $wires $estimate $corner $supply]
if {$mode eq "func"} {
    set basis "workload window $index at $start ns, $window_cycles core cycles; $basis"
}
if {$mode eq "capture"} {
    puts [format "%s CONTINUOUS %s: %s at %s times %.2f mW (%s)" $label $level [join $figures {, }] $scale \
        [expr {1e3 * $total}] $basis]
    exit 0
}
puts [format "%s %s %s: %s against %.2f%% at %s times %.2f mW (%s)" $label $verdict $level [join $figures {, }] \
    $limit $scale [expr {1e3 * $total}] $basis]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
