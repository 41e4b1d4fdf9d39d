# Routed extraction
# A session of its own, since extraction drops the router's patches from the wires it reads.
source flow/scripts/setup.tcl
read_db $build/5_2_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/5_2_route.spef
