# wendover_ime engine placement

dict with ::floorplan {}

# Engine row
# Spread E0 to E6 over the south edge, so the channels come out equal and no wider than 12 um.
set channel [expr {min(12.0, ($width - 2 * $edge - 7 * $engine_width) / 6.0)}]
set engine_y $port_strip
for {set engine 0} {$engine < 7} {incr engine} {
    # Allow for rounding, which otherwise drops some engines a track west of an exact grid point
    set x [expr {floor(($edge + $engine * ($engine_width + $channel)) / 0.048 + 1e-6) * 0.048}]
    place_macro -macro_name u_engine$engine -location [list $x $engine_y] -orientation R0
}
puts [format "floorplan: engine channels %.3f um" $channel]

# E7 above the hub
# Mirror E7 about the x axis, so its interface pins face the hub and its scan pins the north edge.
# The global router puts a macro pin in the gcell (0.57 um here) that holds the pin's centre. At the
# hub's full height E7's pin centres lay 0.006 um inside a gcell row wholly within E7, whose edges
# have almost no capacity, and about 60 overflows stayed on that row through every iteration
# (run 019). Lowered by 0.216 um, E7's pin centres lie in a row whose lower 0.264 um is hub.
set e7_y [expr {$hub_y + $hub - 0.216}]
place_macro -macro_name u_engine7 -location [list $edge $e7_y] -orientation MX
