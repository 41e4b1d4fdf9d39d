# wendover_ime: patch of the last violations of the routed ECO database (runs/027)
# The clocks phase of eco_last.tcl (618c2d3) fed the gate of res_valid (_53580_/B) from the head
# of its buffer chain, the test-mode mux beside the core reset synchronizer (net _17560_), 210 um
# south of the gate across engine 7; the route phase left 3 violations on that net over the
# engine (a short with the engine's obstruction and with VDD on M6, and a V6 cut spacing). In run
# 026 the same gate was reached from a buffer at (74.5, 246.8) um, whose wire over the engine
# routed clean. This puts a buffer there again, driven from the head, so that the head's net stays
# south of the engine, and routes the two nets. eco_last.tcl's driver runs it after the route
# phase, on the copy in $build/eco_last, before fill.
source flow/scripts/setup.tcl
source flow/scripts/block_type.tcl
set sub $build/eco_last
read_db $sub/5_2_eco.odb
set ::clock_tree_built 1
source flow/scripts/constrain.tcl
set block [ord::get_db_block]

set gate [$block findInst _53580_]
set head [$block findNet _17560_]
if {$gate eq "NULL" || $head eq "NULL"} {
    error "No gate _53580_ or net _17560_ in $sub/5_2_eco.odb"
}
set pin [$gate findITerm B]
if {[$pin getNet] ne $head} {
    error "_53580_/B is not on _17560_"
}

set_block_type CORE
global_route -start_incremental
set_block_type BLOCK
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R] reset_port_feed_0]
set feed [odb::dbNet_create $block reset_port_feed_net_0]
$pin disconnect
[$buffer findITerm A] connect $head
[$buffer findITerm Y] connect $feed
$pin connect $feed
$buffer setLocation [ord::microns_to_dbu 74.5] [ord::microns_to_dbu 246.8]
$buffer setPlacementStatus PLACED
global_connect
# Legalize the new buffer alone
set locked {}
foreach inst [$block getInsts] {
    if {$inst ne $buffer && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
# Take up both nets and route them
foreach net [list $head $feed] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set iterm [lindex [$head getITerms] 0]
$iterm disconnect
$iterm connect $head
set_block_type CORE
global_route -end_incremental -allow_congestion
set_block_type BLOCK
foreach net [list $head $feed] {
    if {![llength [$net getGuides]]} {
        error "[$net getName] has no global route"
    }
}
detailed_route -output_drc $sub/reports/5_2_patch_drc.rpt -verbose 1 {*}$route_options
foreach net [list $head $feed] {
    if {[$net getWire] eq "NULL"} {
        error "[$net getName] has no wire after routing"
    }
}
write_db $sub/5_2_eco.odb
exit
