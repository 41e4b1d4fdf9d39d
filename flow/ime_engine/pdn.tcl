# ime_engine power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the top of the macro row, where the SAD array and its registers begin
set array_bottom 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set array_bottom [expr {max($array_bottom, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
    }
}
set core [[ord::get_db_block] getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Rails, straps and the M6 power pins that the top joins from M7
define_pdn_grid -name engine -voltage_domains CORE -pins M6
add_pdn_stripe -grid engine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 at half the first pitch: the flow's own drop map of the placed engine (analyze_power_grid at SS
# with the M6 straps as sources) put the worst drop on the cells' rails over the SAD array, between
# the M5 straps. Halving the M5 pitch to 2.7 um took that map's worst drop from 1.63% to 0.87% on
# VDD and from 1.77% to 0.88% on VSS; straps of 0.216 um at 5.4 um gave only 1.20% and 1.37%, since
# the rail and its via stacks carry the current, not the strap (runs/018).
add_pdn_stripe -grid engine -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid engine -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Halve the M6 pitch over the SAD array, where the switching current is highest, with a second
# set of straps midway between the first
set array_offset [expr {0.513 + 2.7 + 5.4 * ceil(($array_bottom - $core_bottom - 0.513 - 2.7) / 5.4)}]
set array_straps [expr {int(($core_top - $core_bottom - $array_offset - 1.0) / 5.4) + 1}]
add_pdn_stripe -grid engine -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $array_offset -number_of_straps $array_straps

# Join the layers
add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M5}
add_pdn_connect -grid engine -layers {M5 M6}

# Reach the SRAM supply pins on M4 from the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Keep the router out of the core's east and west margins
# The pins stand on the north edge, and the scan pins on the south one, so those margins stay open.
# The engine's abstracts cover each layer to the extent of its shapes. Without these blockages the
# detailed router put wires into the east margin, so the final abstract reached 0.9 um further
# than the placed one that the top had been laid out against, and the top's own wires there shorted
# to the engine's (runs/019). With them, both abstracts cover the die's width on M1 to M6.
set block [ord::get_db_block]
set die [$block getDieArea]
set tech [[ord::get_db] getTech]
foreach name {M1 M2 M3 M4 M5 M6} {
    set layer [$tech findLayer $name]
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$core xMin] [$die yMax]
    odb::dbObstruction_create $block $layer [$core xMax] [$die yMin] [$die xMax] [$die yMax]
}
