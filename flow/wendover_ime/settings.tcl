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
