# Power grid
source flow/scripts/setup.tcl
read_db $build/2_2_scan.odb
source flow/scripts/constrain.tcl

# Connect the supplies and build the level's grid
source $::env(LEVEL_DIR)/pdn.tcl

# Report and save
source flow/scripts/report.tcl
write_db $build/2_3_pdn.odb
