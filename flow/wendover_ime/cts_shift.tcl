# wendover_ime hold repair in shift mode, after the clock tree
# The flow's stages time the functional constraints, with scan_en free for hold. In shift every
# register runs on the shift clock of its phase, from a phase gate or one of the tree's clones of
# it, and chains cross clock groups and enter the engines through lockup latches, so those hold
# checks differ from any in func: run 015's routed top missed hold in shift by 46.9 ps at
# scan_out[172] and by 33.6 ps at u_selector.g_hold[5].u_gate.enable_reg/SI at SS, with nothing
# in the flow to repair them. This session reads the tree's database with the shift constraints
# (make passes them as SDC), repairs hold at both corners, and saves the database again.
source flow/scripts/setup.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
source flow/scripts/constrain.tcl
estimate_parasitics -placement

proc shift_hold {label} {
    puts "Shift hold $label"
    report_worst_slack -min
    report_tns -min
    foreach corner $::corners {
        puts "Worst shift hold paths at $corner"
        report_checks -path_delay min -scenes $corner -group_path_count 5 -format end
    }
}
shift_hold "before repair"

# The shift period is 2.5 ns, so the setup margin of the repair's buffers is wide.
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
shift_hold "after repair"
report_worst_slack -max
write_db $build/4_cts.odb
