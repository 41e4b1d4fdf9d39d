# Flat timing of the top and its engines

set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out
set engines {u_engine0 u_engine1 u_engine2 u_engine3 u_engine4 u_engine5 u_engine6 u_engine7}

proc fail {message} {
    puts "FLAT FAIL $::mode $::corner: $message"
    exit 1
}

# Check the inputs
set sdc constraints/wendover_ime/$mode.sdc
foreach file [list $::env(TOP_NETLIST) $::env(ENGINE_NETLIST) $::env(TOP_SPEF) $::env(ENGINE_SPEF) $sdc] {
    if {![file exists $file]} {
        fail "$file does not exist"
    }
}

# Read the libraries of the corner
# The SRAM views are typical only and serve at both corners.
suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_${corner}_nldm_211120.lib.gz]] {
        read_liberty $lib
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

# Link both levels flat
# No engine view is read, so every engine instance links to the engine's own netlist.
read_verilog $::env(ENGINE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design wendover_ime
foreach engine $engines {
    set cell [get_cells -quiet $engine]
    if {![llength $cell] || [get_property $cell is_hierarchical] != 1} {
        fail "$engine is not linked to the engine netlist"
    }
}
puts "linked: [llength [get_cells -hierarchical *]] instances"

# Read the mode's constraints
# Clocks are propagated unless the views come from before the clock tree. The SDC goes ahead of
# the parasitics, because OpenSTA times a load set after read_spef wrongly until the SPEF is read again.
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "propagated"}]
set ::clock_tree_built [expr {$clocks eq "propagated"}]
sta::redirect_file_begin $out/sdc.log
set failed [catch {read_sdc $sdc} message]
sta::redirect_file_end
if {$failed} {
    fail "$sdc stopped: $message"
}

# Free the clock gates' test enables in shift
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which would leave every
# register behind it unclocked: at the placed top that was 9,900 endpoints, the reference slices'
# and the formatter's among them. With SE at 0 the gate's enable decides, and the clock passes on
# both edges. The engine clock gates must be among them.
if {$mode eq "shift"} {
    set engine_enables [get_pins -quiet u_engine_clock*.u_gate.u_cell/SE]
    if {[llength $engine_enables] != [llength $engines]} {
        fail "found [llength $engine_enables] engine clock gates, not [llength $engines]"
    }
    set test_enables [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]
    set_case_analysis 0 $test_enables
    puts "note: the SE pins of [llength $test_enables] clock gates are held at 0 for OpenSTA, which warns of it (1521)"
}
set channel [open $out/sdc.log]
set sdc_log [read $channel]
close $channel
set unmatched [regexp -all -inline -line {^Warning.*$} $sdc_log]
puts "constraints: $sdc, $clocks clocks, [llength $unmatched] warnings"
foreach line $unmatched {
    puts $line
}

# Read the parasitics of each level
sta::redirect_file_begin $out/spef.log
read_spef $::env(TOP_SPEF)
foreach engine $engines {
    read_spef -path $engine $::env(ENGINE_SPEF)
}
sta::redirect_file_end
set channel [open $out/spef.log]
set spef_warnings [regexp -all -inline -line {^Warning.*$} [read $channel]]
close $channel
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set channel [open $out/annotation.rpt]
set annotation [split [read $channel] \n]
close $channel

# Count the unannotated drivers that have a load, up to a thousand
# Unused SRAM outputs drive nets without loads, which carry no parasitics and time nothing.
set unannotated 0
foreach line $annotation {
    if {$unannotated >= 1000} {
        break
    }
    set name [string trim $line]
    set driver [get_pins -quiet $name]
    if {[llength $driver] == 1} {
        set net [get_nets -quiet -of_objects $driver]
    } elseif {[llength [get_ports -quiet $name]] == 1} {
        set net [get_nets -quiet $name]
    } else {
        continue
    }
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + \
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        incr unannotated
    }
}
puts "parasitics: [llength $spef_warnings] warnings, [string trim [lindex $annotation 0]] [expr {$unannotated >= 1000 ? "at least " : ""}]$unannotated of them drive a load"
foreach line [lrange $spef_warnings 0 9] {
    puts $line
}

# Check that every endpoint is constrained
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $out/check_setup.rpt
set channel [open $out/check_setup.rpt]
set setup_check [string trim [join [lsearch -all -inline -not -regexp [split [read $channel] \n] {^Warning 1521:}] \n]]
close $channel

# Set apart the endpoints that only input ports reach
# Shift mode declares the functional inputs false paths, and every mode takes the reset ports'
# hold checks away, so the registers that they alone feed have no path to time, or no hold check.
# Those exceptions are the SDC's and sign-off judges them. Such an endpoint is counted and named
# in a note; one that a register reaches stays a miss.
set unconstrained {}
set by_exception {}
foreach line [split $setup_check \n] {
    if {![string match "  *" $line]} {
        continue
    }
    set name [string trim $line]
    set endpoint [get_pins -quiet $name]
    if {![llength $endpoint]} {
        set endpoint [get_ports -quiet $name]
    }
    set startpoints [get_fanin -to $endpoint -startpoints_only -flat]
    set exception [llength $startpoints]
    foreach startpoint $startpoints {
        if {[string first / [get_full_name $startpoint]] >= 0} {
            set exception 0
            break
        }
    }
    lappend [expr {$exception ? "by_exception" : "unconstrained"}] $name
}
if {[llength $by_exception]} {
    puts "note: [llength $by_exception] endpoints are reached only from input ports, such as [lindex $by_exception 0]"
}
set setup_check [lsearch -all -inline -not -regexp [split $setup_check \n] {^(  |Warning: There are [0-9]+ unconstrained endpoints)}]
if {[llength $unconstrained]} {
    lappend setup_check "Warning: There are [llength $unconstrained] unconstrained endpoints, such as [lindex $unconstrained 0]"
}
set setup_check [string trim [join $setup_check \n]]
check_setup -verbose -no_input_delay -multiple_clock > $out/check_notes.rpt
set channel [open $out/check_notes.rpt]
foreach line [split [read $channel] \n] {
    if {[string match Warning* $line]} {
        puts "note: $line"
    }
}
close $channel

# Report setup and hold
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $out/hold.rpt
set results {}
foreach {side label} {max setup min hold} {
    set wns [worst_slack -$side]
    set tns [total_negative_slack -$side]
    if {![string is double -strict $wns] || ![string is double -strict $tns]} {
        fail "no $label slack"
    }
    dict set results $label [list $wns $tns]
}

# Judge the session
set problems {}
if {[llength $spef_warnings]} {
    lappend problems "[llength $spef_warnings] warnings from the SPEF"
}
if {$unannotated} {
    lappend problems "$unannotated nets without parasitics"
}
if {[llength $unmatched]} {
    lappend problems "[llength $unmatched] warnings from the SDC"
}
if {$setup_check ne ""} {
    lappend problems "check_setup: [lindex [split $setup_check \n] 0]"
}
dict for {label slacks} $results {
    if {[lindex $slacks 0] < 0} {
        lappend problems "negative $label slack"
    }
}
set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
lassign [dict get $results setup] setup_wns setup_tns
lassign [dict get $results hold] hold_wns hold_tns
puts [format "FLAT %s %s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps%s" $verdict $mode $corner \
    $setup_wns $setup_tns $hold_wns $hold_tns [expr {[llength $problems] ? "; [join $problems {; }]" : ""}]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
