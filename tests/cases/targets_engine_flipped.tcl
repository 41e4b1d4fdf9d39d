# Target case: E7 not mirrored

read_db $::env(ODB)
set block [ord::get_db_block]

# Turn E7 back to R0 in its place, so its interface pins face the north strip
set engine [$block findInst u_engine7]
set location [$engine getLocation]
$engine setPlacementStatus PLACED
$engine setOrient R0
$engine setLocation {*}$location
$engine setPlacementStatus FIRM
puts "E7 now stands in [$engine getOrient] at [$engine getLocation]"

write_db $::env(OUT)
