# Global placement
source flow/scripts/setup.tcl
read_db $build/2_3_pdn.odb
source flow/scripts/constrain.tcl

# Buffer the ports so that each boundary pin sees one cell
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_$vt_tag
global_connect

# Spread the cells
global_placement -density $place_density

# Place the level's own pipeline registers, where it has a script for them
if {[file exists $::env(LEVEL_DIR)/place.tcl]} {
    source $::env(LEVEL_DIR)/place.tcl
}
estimate_parasitics -placement

# Report and save
source flow/scripts/report.tcl
write_db $build/3_3_place_gp.odb
