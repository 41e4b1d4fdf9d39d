# Stage report
set report $build/reports/$::env(STAGE).rpt
utl::redirectFileBegin $report

# Count cells by kind and threshold voltage
set counts [dict create cells 0 flops 0 macros 0 taps 0 LVT 0 RVT 0 SLVT 0]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr counts macros
        continue
    }
    if {[string match TAPCELL* $name]} {
        dict incr counts taps
    }
    dict incr counts cells
    if {[$master isSequential]} {
        dict incr counts flops
    }
    dict incr counts [dict get {L LVT R RVT SL SLVT} [regsub {.*_ASAP7_75t_} $name {}]]
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "cells %d (flops %d, taps %d), macros %d, cell area %.1f um2" \
    [dict get $counts cells] [dict get $counts flops] [dict get $counts taps] [dict get $counts macros] $cell_area]
puts [format "threshold voltage: LVT %d, RVT %d, SLVT %d (%.1f%% SLVT)" [dict get $counts LVT] \
    [dict get $counts RVT] [dict get $counts SLVT] [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts cells])}]]
report_design_area

# Report setup timing and electrical limits
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
