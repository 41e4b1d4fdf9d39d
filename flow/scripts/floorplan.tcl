# Floorplan
source flow/scripts/setup.tcl

# Read the technology, cell and macro abstracts
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {SLVT SL LVT L RVT R} $vt]_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
foreach block $blocks {
    read_lef build/$block/$::env(BLOCK_VIEWS)/$block.lef
}

# Read the netlist
read_verilog $build/1_synth.v
link_design $design

# Draw the outline and the tracks, then read the functional constraints
source $::env(LEVEL_DIR)/floorplan.tcl
source $platform/openRoad/make_tracks.tcl
source flow/scripts/constrain.tcl

# Place macros and pins
source $::env(LEVEL_DIR)/macros.tcl
source $::env(LEVEL_DIR)/pins.tcl

# Insert taps and end caps, keeping rows clear of the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$vt_tag -endcap_master TAPCELL_ASAP7_75t_$vt_tag \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Report and save
source flow/scripts/report.tcl
write_db $build/2_1_floorplan.odb
