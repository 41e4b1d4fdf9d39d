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
# The spine's cells are spread wider than the engine's, since the spine's own wires crowd it.
set place_density 0.50

# Clock tree
set clock_buffer BUFx12_ASAP7_75t
set clock_wire_layer M5
set setup_margin 5
set hold_margin 10
# The tree builder's latency balancing padded the gated and muxed branches with 16,287 delay
# buffers and about 30 ns of latency, so it is turned off, and the engines are balanced by hand.
set tree_options {-no_insertion_delay}

# Routing
# The top's cells are sparser than the engine's, so fewer tracks are held back for pin access.
set route_adjustment 0.15
