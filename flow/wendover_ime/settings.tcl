# wendover_ime flow settings

set design wendover_ime

# Synthesis
# The reset synchronizers and the phase counter clear asynchronously, so DFFASRHQNx1 stays usable.
set vt_list {LVT RVT SLVT}
set macros {}
set blocks {ime_engine}
set clock_period 943
set flop_cell DFFHQNx1
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DHL* DLL*}

# Floorplan
set max_layer M7
set macro_halo 2.16
set core_margin 2.16

# Placement
set place_density 0.60

# Clock tree
# Levels are balanced across the clock muxes and gates, which stand at different depths.
set clock_buffer BUFx12_ASAP7_75t
set clock_wire_layer M5
set setup_margin 5
set hold_margin 10
set tree_options {-balance_levels}
