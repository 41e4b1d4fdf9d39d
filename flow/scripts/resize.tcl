# Placement repair
source flow/scripts/setup.tcl
read_db $build/3_3_scan_stitch.odb
source flow/scripts/constrain.tcl
estimate_parasitics -placement

# Fix slew, capacitance and fanout, then setup
repair_design
repair_timing -setup
global_connect
estimate_parasitics -placement

# Report and save
source flow/scripts/report.tcl
write_db $build/3_4_place_resized.odb
