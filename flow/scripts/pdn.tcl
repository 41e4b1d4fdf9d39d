# Power grid
source flow/scripts/setup.tcl
read_db $build/2_2_scan.odb
source flow/scripts/constrain.tcl

# Connect every supply pin, then build the level's grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
source $::env(LEVEL_DIR)/pdn.tcl
pdngen

# Report and save
source flow/scripts/report.tcl
write_db $build/2_3_pdn.odb
