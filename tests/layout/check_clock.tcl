# Clock tree latency and skew

set level $::env(LEVEL)
set odb_file $::env(ODB)
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/layout/$level"}]
set corner SS
set failures 0
file mkdir $out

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

proc stop {message} {
    puts "FAIL  clock_tree: $message"
    exit 1
}

proc read_log {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# Check the inputs
# SPEF=placement estimates the wires from placement, for a clock tree database before routing.
if {$level ni {ime_engine wendover_ime}} {
    stop "$level is neither ime_engine nor wendover_ime"
}
source flow/$level/settings.tcl
set sdc constraints/$level/$mode.sdc
set block_views [expr {[info exists ::env(BLOCK_VIEWS)] ? $::env(BLOCK_VIEWS) : "build/ime_engine/views"}]
set inputs [list $odb_file $sdc]
if {$spef_file eq ""} {
    stop "no SPEF given"
}
if {$spef_file ne "placement"} {
    lappend inputs $spef_file
}
foreach block_name $blocks {
    lappend inputs $block_views/${block_name}_$corner.lib
}
foreach file $inputs {
    if {![file exists $file]} {
        stop "$file does not exist"
    }
}

# Read the libraries of the corner
suppress_message STA 1212
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt $vt_list {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_${corner}_nldm_211120.lib.gz]] {
        read_liberty $lib
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}
foreach block_name $blocks {
    read_liberty $block_views/${block_name}_$corner.lib
}

# Read the database and the mode's constraints
if {[catch {read_db $odb_file} message]} {
    stop "$odb_file could not be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
    stop "$odb_file holds no block $level"
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    stop "$sdc stopped: $message"
}
set_propagated_clock [all_clocks]
puts "Measuring the clock tree of $level in $odb_file at $corner in $mode"

# Read the parasitics
# The SDC is read first, because OpenSTA times a load set after read_spef wrongly until the SPEF is
# read again.
if {$spef_file eq "placement"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "note: wires estimated from placement, not extracted"
} else {
    sta::redirect_file_begin $out/spef.log
    set failed [catch {read_spef $spef_file} message]
    sta::redirect_file_end
    if {$failed} {
        stop "$spef_file could not be read: $message"
    }
    set spef_warnings [regexp -all -inline -line {^(Warning|Error).*$} [read_log $out/spef.log]]
    if {[llength $spef_warnings]} {
        stop "[llength $spef_warnings] warnings from $spef_file, the first: [lindex $spef_warnings 0]"
    }

    # Check that every clock net has its parasitics
    report_parasitic_annotation -report_unannotated > $out/annotation.rpt
    set unannotated {}
    foreach line [lrange [split [read_log $out/annotation.rpt] \n] 1 end] {
        set name [string trim $line]
        if {$name ne ""} {
            dict set unannotated $name 1
        }
    }
    set clock_nets 0
    set missing {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        incr clock_nets
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                if {[dict exists $unannotated $driver]} {
                    lappend missing $driver
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[dict exists $unannotated [$bterm getName]]} {
                lappend missing [$bterm getName]
            }
        }
    }
    if {$clock_nets == 0} {
        stop "no clock nets in $odb_file"
    }
    if {[llength $missing]} {
        stop "[llength $missing] of $clock_nets clock nets have no parasitics in $spef_file, such as [lrange $missing 0 2]"
    }
    puts "parasitics: $spef_file, all $clock_nets clock nets annotated"
}

# Collect the late clock arrival at every register clock pin
# Clock gates feed the tree rather than end it. Macros and hardened blocks are kept apart, since
# their own clock pins lead to internal latency.
set hard [concat $macros $blocks]
set registers {}
set hard_pins {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell] || $cell in $hard} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set clocks [get_property $pin clocks]
    if {![string is double -strict $arrival] || ![llength $clocks]} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    foreach clock $clocks {
        dict lappend registers [get_name $clock] [list [get_full_name $pin] $arrival]
    }
}
foreach name $hard {
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $name"] -filter "direction == input"] {
        set arrival [get_property $pin arrival_max_rise]
        set clocks [get_property $pin clocks]
        if {[llength $clocks] && ![string is double -strict $arrival]} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        foreach clock $clocks {
            dict lappend hard_pins [get_name $clock] [list [get_full_name $pin] $arrival]
        }
    }
}
if {[llength $unclocked]} {
    puts "note: [llength $unclocked] register clock pins see no clock in $mode, such as [lrange $unclocked 0 2]"
}
if {![dict size $registers]} {
    stop "no register sees a propagated clock"
}

proc spread {entries} {
    set entries [lsort -real -index 1 $entries]
    set sum 0.0
    foreach entry $entries {
        set sum [expr {$sum + [lindex $entry 1]}]
    }
    lassign [lindex $entries 0] first earliest
    lassign [lindex $entries end] last latest
    return [list $earliest [expr {$sum / [llength $entries]}] $latest [expr {$latest - $earliest}] $first $last]
}

# Report the latency and skew of each clock
# The plan sets no budget for either, so the figures pass when they can be measured.
dict for {clock entries} $registers {
    lassign [spread $entries] earliest mean latest skew first last
    target "clock_tree $clock" 1 [format "insertion %.1f min, %.1f mean, %.1f max ps, skew %.1f ps over %d registers (%s to %s), no budget in the specification" \
        $earliest $mean $latest $skew [llength $entries] $first $last]
}

# Report the macro clock pins
if {$level eq "ime_engine"} {
    dict for {clock entries} $hard_pins {
        lassign [spread $entries] earliest mean latest skew
        target "clock_tree $clock macros" 1 [format "%.1f min, %.1f mean, %.1f max ps at %d macro clock pins, no budget in the specification" \
            $earliest $mean $latest [llength $entries]]
    }
}

# Report the engines' clock pins
# Each engine's own tree adds its latency behind the pin, which the engine's check reports.
if {$level eq "wendover_ime"} {
    set engines 0
    dict for {clock entries} $hard_pins {
        incr engines [llength $entries]
        lassign [spread $entries] earliest mean latest skew first last
        target "clock_tree $clock engines" 1 [format "arrival %.1f min, %.1f mean, %.1f max ps, skew %.1f ps over %d engine clock pins (%s to %s), no budget in the specification" \
            $earliest $mean $latest $skew [llength $entries] $first $last]
    }
    if {$engines != 8} {
        target "clock_tree engines" 0 "$engines engine clock pins see a clock in $mode, 8 expected"
    }
}

puts "$failures targets missed"
exit [expr {$failures > 0}]
