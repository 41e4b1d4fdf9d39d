# ime_engine flow settings

set design ime_engine

# Synthesis
set vt_list {LVT RVT SLVT}
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set blocks {}
set clock_period 943
set flop_cell DFFHQNx1
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DFFASRHQNx1* DHL* DLL*}

# Floorplan
set max_layer M6
set utilization 0.52
# Taps, port buffers, repair, the clock tree and about five hold buffers on each SRAM input
set placed_growth 1.13
set macro_halo 2.16
set core_margin 1.08

# Placement
set place_density 0.60

# Clock tree
set clock_buffer BUFx12_ASAP7_75t
set clock_wire_layer M5
set setup_margin 5
set hold_margin 10
set tree_options {}

# Routing
set route_adjustment 0.25
# Before the routed repair of run 019, the detailed routes over the SAD array had left 135 nets
# over the slew limit and setup at -27.5 ps at SS, and the repair's reroutes then detoured more
# (-182.3 ps in the final database). So the repair after global routing keeps margins.
set route_margins [dict create slew 20 setup 30]
