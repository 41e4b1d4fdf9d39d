# ime_engine macro placement

# Find the macros by master, in name order
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}
set row_macros [macros_of fakeram_256x128]
set slice_macro [macros_of fakeram_256x64]
set best_macro [macros_of fakeregfile_128x64]
if {[llength $row_macros] != 6 || [llength $slice_macro] != 1 || [llength $best_macro] != 1} {
    error "expected six fakeram_256x128, one fakeram_256x64 and one fakeregfile_128x64"
}

set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set ram_width 16.72
set ram_height 84.0

# Place three facing pairs along the south edge
# Each pair shares one pin channel: the west macro is mirrored so that its pins face east.
set pair_pitch [expr {($core_right - $core_left) / 3.0}]
set channel [expr {$pair_pitch - 2 * $ram_width}]
if {$channel < 6.0} {
    error [format "pin channel of %.2f um is too narrow for the hold buffers" $channel]
}
set row_bottom [expr {0.048 * ceil($core_bottom / 0.048)}]
foreach {west east} $row_macros pair {0 1 2} {
    set pair_left [expr {$core_left + $pair * $pair_pitch}]
    place_macro -macro_name $west -location [list $pair_left $row_bottom] -orientation MY
    place_macro -macro_name $east -location [list [expr {$pair_left + $pair_pitch - $ram_width}] $row_bottom] -orientation R0
}

# Stand the slice and the best-per-shape memory above the row, at either side of the SAD array
# The gap of two halos keeps the upper macro's lowest M4 pin clear of the lower macro's
# obstruction; stacked directly, the router left a spacing marker at each (run 006).
set side_bottom [expr {0.048 * ceil(($row_bottom + $ram_height + 2 * $macro_halo) / 0.048)}]
place_macro -macro_name $best_macro -location [list $core_left $side_bottom] -orientation MY
place_macro -macro_name $slice_macro -location [list [expr {$core_right - $ram_width}] $side_bottom] -orientation R0

# Fix the macros and keep cells out of their halos
set halo [ord::microns_to_dbu $macro_halo]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        odb::dbBlockage_create [ord::get_db_block] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    }
}
puts [format "Macro pin channels %.2f um wide" $channel]
