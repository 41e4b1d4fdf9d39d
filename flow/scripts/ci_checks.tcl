# Landing checks after global placement
source flow/scripts/setup.tcl
read_db $build/3_3_place_gp.odb
set block [ord::get_db_block]
set faults [dict create]

# Count a fault and print the first few of each kind
proc fault {kind message} {
    global faults
    dict incr faults $kind
    if {[dict get $faults $kind] <= 10} {
        puts "FAULT $kind: $message"
    }
}

# Read the mode's constraints and catch every name that matches nothing
utl::teeStringBegin
source flow/scripts/constrain.tcl
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
    if {[regexp {not found|matches nothing|no objects} $line]} {
        fault constraint "$line"
    }
}

# Find unconstrained endpoints, unclocked registers and loops
if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -multiple_clock -loops -generated_clocks]} {
    fault timing "check_setup found unconstrained or unclocked logic"
}

# Check that every macro is placed, fixed, inside the core, in a legal orientation and clear of the others
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault macro "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault macro "$name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        fault macro "$name is turned to [$inst getOrient]"
    }
}
foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fault macro "[$first getName] overlaps [$second getName]"
        }
    }
}

# Check that every supply pin is on a supply net and that each grid reaches every macro
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            fault supply "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -floorplanning} result] || !$result} {
        fault supply "the $net_name grid is broken or misses a macro"
    }
}

set mode [file rootname [file tail $::env(SDC)]]
if {[dict size $faults]} {
    error "faults in mode $mode: $faults"
}
puts "No faults in mode $mode"
