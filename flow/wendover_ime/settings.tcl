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
# At 0.50 (run 011) the hub's cells stood at 0.5 to 0.8 of 20 um bins beside E1 once hold
# buffers were in, about 400 a bin, and detailed routing left 35,802 markers after its first pass.
# The top's cells fill under a tenth of the L's free rows, so there is room to spread them.
# At 0.35 (run 016) the global placer packed the hub's and the survivor selector's cells to 34 to
# 42% of 25 um bins; the placement and route repairs and the hold buffers took them to 45 to 55%,
# and those bins held most of the 19,692 markers that detailed routing left after its first pass.
set place_density 0.20
# Detailed placement keeps a site free on each side of every cell, so that the repairs' and the
# tree's new cells are spread and each pin keeps room for access on M2.
if {[info commands set_placement_padding] ne ""} {
    set_placement_padding -global -left 1 -right 1
}

# Clock tree
set clock_buffer BUFx12_ASAP7_75t
set clock_wire_layer M5
set setup_margin 5
set hold_margin 10
# The tree builder's latency balancing padded the gated and muxed branches with 16,287 delay
# buffers and about 30 ns of latency, so it is turned off, and the engines are balanced by hand.
set tree_options {-no_insertion_delay}
# With pin swapping, the setup repair after the tree turned a netlist that sign-off's rtl check
# passes into one with 1,054 registers differing (run 019), and the swaps alone do it, although
# each swap looked at exchanges pins that the cell's function treats alike. Until the cause is
# separated, the top's setup repairs leave pins as they are.
set repair_timing_options {-skip_pin_swap}

# Routing
# The top's cells are sparser than the engine's, so fewer tracks are held back for pin access.
set route_adjustment 0.15
# In run 011, M2 carried 26% of the routed wire and 15,820 of the 35,802 markers of the first
# pass: spine wires ran on M2 over the hub's cells and took their pin access. M2 and M3 are
# held back more, so that long wires go to M4 and above.
set route_layer_adjustments {M2 0.5 M3 0.35}
# The global router stopped inside the setup repair after global routing, with an edge usage of
# 65535 (GRT-0228, GRT-0229), with or without the tree's rules and a full new route first, so
# the top repairs without the incremental router and routes again after.
set route_repair_unrouted 1
# The routed repair takes off any rule left as well.
set drop_clock_rules 1
# The router's first pass over the top took 93 minutes on 9 threads in run 014 and 85 minutes in
# run 016, and stopping it there left 13,887 violations for sign-off (run 017). The route now runs
# to the end. The router cannot be continued from a saved routed database: started again on one,
# it stopped on pins without an access point (DRT-1231, run 019).
set route_options {-drc_report_iter_step 8}
# Run 019's routed top read 969 pins over the slew limit at SS at sign-off, nearly all on data
# nets, with setup at -193.1 ps, and it has no routed repair: so the repair after global routing
# keeps the engine's margins on the global routes' estimates.
set route_margins [dict create slew 20 setup 30]
# The routed repair of run 019's routed top changed 5,308 cells and took the wires off 27,879
# nets, and its incremental global route of them had not ended after 70 minutes. On run 020's
# routed top, whose repair after global routing keeps margins, it resized 475 cells, cloned 7 and
# added 32 slew and 492 hold buffers (1,263 cells, 11,278 nets rerouted), and took setup at SS
# from -115.3 ps to -30.9 ps and func hold from -34.7 ps to -0.2 ps in its own timing, so the top
# repairs on its routed wires as the engine does.
set route_eco 1
