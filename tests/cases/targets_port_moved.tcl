# Target case: a result port on the south edge

read_db $::env(ODB)
set block [ord::get_db_block]

# Move res_valid under E3, away from the top of the west edge
set box [[$block findInst u_engine3] getBBox]
set x [expr {0.012 + 0.048 * round(([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron] / 0.048)}]
place_pin -pin_name res_valid -layer M5 -location [list $x 0.2] -pin_size {0.024 0.4}
puts "Moved res_valid to ($x, 0.2) um on the south edge"

write_db $::env(OUT)
