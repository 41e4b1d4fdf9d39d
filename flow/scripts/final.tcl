# Final database
source flow/scripts/setup.tcl
read_db $build/5_3_fill.odb
set ::clock_tree_built 1
source flow/scripts/constrain.tcl

# Connect the supplies of every cell that routing added
global_connect
write_db $build/6_final.odb

# Write the netlist and the DEF for streaming
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_masters $build/6_final.v
write_def $build/6_final.def

# Extract the routed wires
# ASAP7 has one set of extraction rules, so every corner reads the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $corners {
    read_spef -corner $corner $build/6_final.spef
}

# Report timing at every corner
source flow/scripts/report.tcl
report_clock_skew
foreach corner $corners {
    puts "Worst paths at $corner"
    report_checks -path_delay min_max -scenes $corner -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
