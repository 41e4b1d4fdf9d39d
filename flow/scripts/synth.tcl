# Synthesis
yosys -import
source $::env(LEVEL_DIR)/settings.tcl
set build $::env(BUILD_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Collect the slow corner's cell libraries
set cell_libs {}
foreach vt $vt_list {
    lappend cell_libs {*}[lsort [glob $lib_dir/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_SS_nldm_211120.lib.gz]]
    lappend cell_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_[lindex $vt_list 0]_SS_nldm_220123.lib
set vt_tag [string map {SLVT SL LVT L RVT R} [lindex $vt_list 0]]

# Read cells and macros as black boxes
foreach lib $cell_libs {
    read_liberty -lib -overwrite $lib
}
foreach macro $macros {
    read_liberty -lib $lib_dir/$macro.lib
}
foreach block $blocks {
    read_liberty -lib build/$block/$::env(BLOCK_VIEWS)/${block}_SS.lib
}

# Elaborate the RTL
read_slang --top $design --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Run the coarse and fine generic steps
synth -top $design -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# Name every flop after the bit that it holds
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt_clean -purge

# Map flops to the cell with a scan twin
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Map the logic for delay
set constraint_file $build/objects/abc.constr
file mkdir [file dirname $constraint_file]
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_$vt_tag"
puts $channel "set_load 3.898"
close $channel
set liberty_args {}
foreach lib $cell_libs {
    lappend liberty_args -liberty $lib
}
abc -D $clock_period -script $::env(FLOW_HOME)/scripts/abc_speed.script -constr $constraint_file {*}$liberty_args {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge

# Tie constants and buffer feed-throughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$vt_tag H -locell TIELOx1_ASAP7_75t_$vt_tag L
insbuf -buf BUFx2_ASAP7_75t_$vt_tag A Y

# Report and write the netlist
check -assert -mapped
tee -o $build/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v.tmp
file rename -force $build/1_synth.v.tmp $build/1_synth.v
