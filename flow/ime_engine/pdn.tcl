# ime_engine power grid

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
add_pdn_stripe -grid engine -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid engine -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Halve the M6 pitch over the SAD array, where the switching current is highest
set array_offset [expr {$array_bottom - $core_bottom + 2.7 + 0.513}]
set array_straps [expr {int(($core_top - $array_bottom - 2.7) / 5.4)}]
add_pdn_stripe -grid engine -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $array_offset -number_of_straps $array_straps

# Join the layers
add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M5}
add_pdn_connect -grid engine -layers {M5 M6}

# Reach the SRAM supply pins on M4 from the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
