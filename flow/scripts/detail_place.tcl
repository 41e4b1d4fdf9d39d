# Detailed placement
source flow/scripts/setup.tcl
read_db $build/3_4_place_resized.odb
source flow/scripts/constrain.tcl

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report and save
source flow/scripts/report.tcl
write_db $build/3_5_place_dp.odb
