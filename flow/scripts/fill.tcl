# Fill
source flow/scripts/setup.tcl
read_db $build/5_2_eco.odb
set ::clock_tree_built 1
source flow/scripts/constrain.tcl

# Fill every gap in the rows, taps kept
# Each row takes fill of the threshold voltage of its cells, so every flavour is offered.
set fill_masters {}
foreach vt $vt_list {
    foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${kind}_ASAP7_75t_[string map {SLVT SL LVT L RVT R} $vt]
    }
}
filler_placement $fill_masters
check_placement -verbose
global_connect

# Report and save
write_db $build/5_3_fill.odb
