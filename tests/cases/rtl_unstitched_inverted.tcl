# A case for make rtl-unstitched-cases: the copy with its scan inputs tied low, and one
# register's data input inverted, which sign-off's rtl check must find.
# Inputs: IN, the copy that tests/tie_scan_inputs.tcl wrote; OUT, the case's database.
read_db $::env(IN)
set block [ord::get_db_block]
set inst [$block findInst {u_decoder.window_done_count\[0\]_reg}]
if {$inst eq "NULL"} {
    error "No register u_decoder.window_done_count\[0\]_reg"
}
set data [$inst findITerm D]
set driven [$data getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_L] case_inverter]
set inverted [odb::dbNet_create $block case_inverted]
$data disconnect
[$inverter findITerm A] connect $driven
[$inverter findITerm Y] connect $inverted
$data connect $inverted
puts "Inverted the data input of [$inst getName]"
write_db $::env(OUT)
