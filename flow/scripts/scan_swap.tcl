# Scan flop swap
source flow/scripts/setup.tcl
read_db $build/2_1_floorplan.odb
source flow/scripts/constrain.tcl

# Tie the scan inputs low until the chains are stitched
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_net [odb::dbNet_create $block scan_tie_lo]
set tie_cell [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$vt_tag] scan_tie_lo]
[$tie_cell findITerm L] connect $tie_net

# Replace each plain flop by its scan twin under the same name
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp "^${flop_cell}_ASAP7_75t_(.*)\$" $master_name -> flavour]} {
        continue
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$flavour] ${name}_scan]
    foreach pin {D CLK QN} {
        [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect $tie_net
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}
puts "Swapped $swapped flops for SDFHx1"

# Report and save
source flow/scripts/report.tcl
write_db $build/2_2_scan.odb
