# wendover_ime power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell rails and straps
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 1.504

# Straps over the engines and the mesh
# M7 crosses every engine's M6 supply pins. M8 and M9 carry the bumps' current across the L, with
# VDD and VSS straps interleaved 2.5 um apart, so every pad covers several straps of its own net.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.9 -pitch 5.0 -offset 1.7
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.9 -pitch 5.0 -offset 1.7

# Vias
# Space the M6 to M7 and M8 to M9 cuts by hand, since pdngen's default arrays break the via
# spacing rules on those layers.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Engines
# Join each engine's M6 supply pins to the M7 straps above it; the engine brings its own grid.
# The grid's halo is half the rows' halo of 2.16 um, because pdngen ends the M5 straps about
# 0.5 um short of a halo: with equal halos the first row beside an engine kept its bottom rail
# without a single via for 70 um, and the top's VSS drop in shift read 14.9%.
define_pdn_grid -macro -cells ime_engine -name engines -voltage_domains CORE -halo {1.08 1.08 1.08 1.08} \
    -grid_over_boundary
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# Bump sources
source $::env(LEVEL_DIR)/bumps.tcl
