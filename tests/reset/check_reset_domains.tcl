# Reset assertion across clock domains

set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/wendover_ime/1_synth.v"}]
set block_views [expr {[info exists ::env(BLOCK_VIEWS)] ? $::env(BLOCK_VIEWS) : "views_placed"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/wendover_ime/func.sdc"}]
set shown_paths 5
set listed_ends 40

# Each reset pin and the clock of its own domain
set resets {rst_core_n clk_core rst_fabric_n clk_fabric}

proc fail {message} {
    puts "FAIL  $message"
    puts "RESET DOMAINS FAIL"
    exit 1
}

# Read the slow corner's cell libraries and the engine's timing view, as the flow does
if {![info exists ::env(FLOW_HOME)]} {
    fail "FLOW_HOME is not set"
}
source flow/wendover_ime/settings.tcl
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212
set libraries {}
foreach vt $vt_list {
    foreach group {AO OA SIMPLE} {
        lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
    lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macros {
    lappend libraries $lib_dir/$macro.lib
}
foreach block $blocks {
    lappend libraries build/$block/$block_views/${block}_SS.lib
}
foreach library $libraries {
    if {![file exists $library]} {
        fail "library $library does not exist"
    }
    read_liberty $library
}
puts "Read [llength $libraries] libraries"

# Read the netlist and the functional constraints
# The constraints hold test_mode and scan_en low, so the clock muxes pass the functional clocks
# and the test-mode bypass of each synchronizer carries no transition.
if {![file exists $netlist]} {
    fail "netlist $netlist does not exist"
}
read_verilog $netlist
link_design $design

# Check that every cell has a timing view, since a black box would hide its arcs
set masters [lsort -unique [lmap cell [get_cells *] {get_property $cell ref_name}]]
set unknown {}
foreach master $masters {
    if {[llength [get_lib_cells -quiet */$master]] == 0} {
        lappend unknown $master
    }
}
if {[llength $unknown]} {
    fail "no timing view of [join $unknown {, }]"
}
foreach block $blocks {
    if {$block ni $masters} {
        fail "no instance of $block in $netlist"
    }
}
read_sdc $sdc_file
puts "Linked $netlist with $sdc_file"

# Time the design once, so that the graph and the clocks at every pin exist
report_checks -path_delay max -group_path_count 1 > /dev/null

proc clock_names {pin} {
    return [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
}

# Find the clock pin that checks a pin, by setup for a data or enable pin and by recovery for
# an asynchronous one, or none
proc checking_clock_pin {pin role} {
    set found ""
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq $role} {
            set found [$edge from_pin]
        }
    }
    $edges finish
    return $found
}

# Trace every pin that a reset pin reaches, through wires, enabled combinational arcs and the
# asynchronous set and clear arcs of flops
# A pin is seen once before and once after a set or clear arc; each step keeps the step
# before it, to print the path.
proc trace_reset {port} {
    set start [sta::get_port_pin [get_ports $port]]
    set key "[get_full_name $start] 0"
    set pins [dict create $key $start]
    set previous [dict create $key {}]
    set queue [list [list $start 0]]
    set cleared [dict create]
    while {[llength $queue]} {
        set next {}
        foreach item $queue {
            lassign $item pin after
            set from_key "[get_full_name $pin] $after"
            set edges [[lindex [$pin vertices] 0] out_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                set role [$edge role]
                set state $after
                if {$role eq "Reg Set/Clr"} {
                    set state 1
                    if {!$after} {
                        dict set cleared [get_full_name [$pin instance]] $pin
                    }
                } elseif {$role in {combinational {tristate enable} {tristate disable}}} {
                    if {[$edge sim_timing_sense] eq "none" || [$edge is_disabled_constraint]} {
                        continue
                    }
                } elseif {$role ne "wire"} {
                    continue
                }
                set to [$edge to_pin]
                set to_key "[get_full_name $to] $state"
                if {[dict exists $previous $to_key]} {
                    continue
                }
                dict set previous $to_key $from_key
                dict set pins $to_key $to
                lappend next [list $to $state]
            }
            $edges finish
        }
        set queue $next
    }
    return [list $pins $previous $cleared]
}

# Print the pins of a path from the reset pin
proc path_text {previous key} {
    set steps {}
    while {$key ne {}} {
        set steps [linsert $steps 0 [lindex $key 0]]
        set key [dict get $previous $key]
    }
    return [join $steps " -> "]
}

proc synchronizer_of {flop} {
    set dot [string last . $flop]
    return [expr {$dot < 0 ? $flop : [string range $flop 0 [expr {$dot - 1}]]}]
}

# Check each reset pin
set faults 0
foreach {port own_clock} $resets {
    puts "=== $port, domain $own_clock"
    if {[llength [get_ports -quiet $port]] == 0} {
        fail "no port $port"
    }
    lassign [trace_reset $port] pins previous cleared
    if {[dict size $cleared] == 0} {
        fail "$port reaches no asynchronous set or clear pin, so its synchronizers were not found"
    }

    # The flops that the pin clears directly are its synchronizers' stages. Every flop of those
    # synchronizers may see the assertion, since that is how a synchronizer takes it in.
    set synchronizers [lsort -unique [lmap flop [dict keys $cleared] {synchronizer_of $flop}]]
    dict for {flop pin} $cleared {
        set clock_pin [checking_clock_pin $pin recovery]
        puts "      cleared by $port: $flop ([expr {$clock_pin eq "" ? "no clock" : [join [clock_names $clock_pin] {, }]}])"
    }

    # Sort what the pin reaches after a set or clear arc
    set allowed_stages 0
    set own_registers 0
    set own_ports {}
    set crossings {}
    dict for {key pin} $pins {
        if {[lindex $key 1] == 0} {
            continue
        }
        if {[$pin is_top_level_port]} {
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set ends [find_timing_paths -to [$pin port] -path_delay max -group_path_count 1]
            set clocks [lsort -unique [lmap end $ends {get_name [$end target_clk]}]]
            if {$clocks eq [list $own_clock]} {
                lappend own_ports [get_full_name $pin]
            } else {
                lappend crossings [list $key "output port [get_full_name $pin] ([expr {[llength $clocks] ? [join $clocks {, }] : "no clock"}])"]
            }
            continue
        }
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set clock_pin [checking_clock_pin $pin setup]
        if {$clock_pin eq ""} {
            continue
        }
        set instance [get_full_name [$pin instance]]
        if {[synchronizer_of $instance] in $synchronizers} {
            incr allowed_stages
            continue
        }
        set clocks [clock_names $clock_pin]
        if {$clocks eq [list $own_clock]} {
            incr own_registers
        } else {
            lappend crossings [list $key "[get_full_name $pin] ([expr {[llength $clocks] ? [join $clocks {, }] : "no clock"}])"]
        }
    }
    puts "      synchronizers [join $synchronizers {, }]: $allowed_stages of their own pins reached"
    puts "      $own_clock: $own_registers register pins reached, and the output ports [expr {[llength $own_ports] ? [join [lsort $own_ports] {, }] : "none"}]"

    # Report the crossings
    if {[llength $crossings] == 0} {
        puts "pass  $port: its assertion reaches no register or output port of another domain without a clock edge"
        continue
    }
    incr faults [llength $crossings]
    puts "FAIL  $port: its assertion reaches [llength $crossings] pins of another domain through an asynchronous clear"
    foreach crossing [lrange [lsort -index 1 $crossings] 0 [expr {$listed_ends - 1}]] {
        puts "      [lindex $crossing 1]"
    }
    if {[llength $crossings] > $listed_ends} {
        puts "      and [expr {[llength $crossings] - $listed_ends}] more"
    }
    foreach crossing [lrange [lsort -index 1 $crossings] 0 [expr {$shown_paths - 1}]] {
        puts "      path: [path_text $previous [lindex $crossing 0]]"
    }
}

if {$faults > 0} {
    puts "RESET DOMAINS FAIL: $faults pins see a reset's assertion without a clock edge of their own domain"
    exit 1
}
puts "RESET DOMAINS PASS"
