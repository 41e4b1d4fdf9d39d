# Hand-off views of one mode
source $::env(LEVEL_DIR)/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set mode $::env(MODE)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
set out $::env(HANDOFF_DIR)/$design
file mkdir $out

# Read the libraries of this session's one corner
# Each corner has a session of its own, since with several loaded the fast view takes the slow
# delays and would hide hold misses at the parent. The cell libraries carry timing groups on
# output pins, which OpenSTA skips with a warning each.
suppress_message STA 1212
define_corners $corner
foreach vt $vt_list {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_${corner}_nldm_211120.lib.gz]] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
}

# Read each hardened block's hand-off view of the same mode and corner
foreach block $blocks {
    read_liberty -corner $corner $::env(HANDOFF_DIR)/$block/${block}_${mode}_$corner.lib
}

# Read the final database
read_db $::env(ODB)
set ::clock_tree_built 1

# Write the mode's constraints as read, in a session of their own
# The SDC places its port budgets from the mean clock arrival with a helper of the sign-off
# installation, which chip integration does not have, so the written copy names each budget's
# reference register and stands alone.
if {$::env(VIEW) eq "constraints"} {
    read_sdc $::env(SDC)
    write_sdc -no_timestamp $out/${design}_${mode}_resolved.sdc
    puts "Wrote the $mode constraints of $design with their reference registers"
    exit
}

# Read the constraints without port drivers and with each generated clock on its source port
# A timing model counts a port's driving cell into every arc from that port, which would hide
# about 25 ps of hold from the parent, so set_driving_cell does nothing here. The model also
# relates every arc to a clock port and leaves out the registers of a generated clock, so the
# top's shift view had no arc at any scan port. Each shift clock is therefore defined on
# clk_core itself, with the waveform its edges give.
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
rename create_generated_clock kept_create_generated_clock
proc create_generated_clock {args} {
    foreach option {-name -source -edges} {
        set position [lsearch -exact $args $option]
        if {$position < 0} {
            error "create_generated_clock $args: a timing view takes generated clocks given by -name, -source and -edges"
        }
        set value($option) [lindex $args $position+1]
    }
    set source [get_full_name $value(-source)]
    set period {}
    foreach clock [all_clocks] {
        foreach pin [get_property $clock sources] {
            if {$period eq {} && [get_full_name $pin] eq $source} {
                set period [get_property $clock period]
            }
        }
    }
    lassign $value(-edges) rise fall next
    set half [expr {$period / 2.0}]
    set waveform [list [expr {($rise - 1) * $half}] [expr {($fall - 1) * $half}]]
    create_clock -add -name $value(-name) -period [expr {($next - $rise) * $half}] -waveform $waveform $value(-source)
    puts "Defined $value(-name) on $source, waveform $waveform"
}
read_sdc $::env(SDC)
rename create_generated_clock {}
rename kept_create_generated_clock create_generated_clock
rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell

# Keep the gated registers clocked in shift
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so with scan_en at 1 the
# engines and the registers behind the top's clock gates had no clock, and 170 of the top's 180
# scan inputs had no arc. As in the shift hold repair, scan_en is left free and the select of the
# clock-group muxes (shifting) is held at 1 in its place.
set select [get_nets -quiet shifting]
if {$mode eq "shift" && [llength $select] > 0} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects $select -filter "direction == output"]
}

# Load the extracted wires
read_spef $::env(SPEF)

# Report the level's own slack in this mode and corner
puts "Worst slack of $design in $mode at $corner"
report_worst_slack -max
report_worst_slack -min

# Write the timing view
write_timing_model -library_name ${design}_${mode}_$corner $out/${design}_${mode}_$corner.lib
puts "Wrote the $mode view of $design at $corner"

# Write the abstract once, with the functional view at the slow corner
if {$mode eq "func" && $corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    puts "Wrote the abstract of $design"
}
