# wendover_ime shift mode

# Test clocks
# The tester drives 400 MHz on both clock pins while it shifts.
create_clock -name clk_core -period 2500 [get_ports clk_core]
create_clock -name clk_fabric -period 2500 [get_ports clk_fabric]

# Shift clocks
# Each phase gate passes one high half of clk_core every fourth cycle, so phase p rises on clk_core
# edge 2p+1, falls on edge 2p+2 and repeats every 10 ns, 2.5 ns after the phase before it.
# The tree builder clones a clock gate whose sinks lie far apart (clone_N_ before its name), so
# each phase clock is defined on the clones' outputs as well.
foreach phase {0 1 2 3} {
    set edges [list [expr {2 * $phase + 1}] [expr {2 * $phase + 2}] [expr {2 * $phase + 9}]]
    set gate u_shift_clocks.u_phase$phase.u_cell
    set outputs [concat [get_pins $gate/GCLK] [get_pins -quiet clone_*_$gate/GCLK]]
    create_generated_clock -name shift_clk$phase -source [get_ports clk_core] -edges $edges $outputs
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Hold both test controls high, so every engine and group clock mux passes its shift clock and the
# reset pins bypass their synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers, loads and derates
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Clock-domain crossings
# The Gray pointers reach their synchronizers from the other domain, whose registers run on
# another group's shift clock here. While the chains shift, scan_en selects SI at each first stage
# (make scan-sim shifts through every chain, these stages included), so each pointer path keeps the
# bound of a crossing, as in the other modes, and no hold check.
set synchronizer_inputs [get_pins {*.u_sync.first_reg/D}]
set_max_delay 2500 -ignore_clock_latency -to $synchronizer_inputs
set_false_path -hold -to $synchronizer_inputs

# Resets
# Each reset pin bypasses its synchronizer and reaches every register of its domain. The tester
# moves it only with the clocks parked, so it is bounded to one test clock cycle and has no hold
# check.
set_max_delay 2500 -from [get_ports {rst_core_n rst_fabric_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Functional ports
# The tester drives both clock pins from one source, and every register runs on a shift clock
# divided from clk_core, so the fabric ports are referred to clk_core too.
set inputs [get_ports {ctu_valid ctu_data[*] ref_valid ref_data[*] refill_ready res_ready}]
set outputs [get_ports {ctu_ready ref_ready refill_valid refill_data[*] res_valid res_data[*]}]
set_input_delay {*}$core -max 1250 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 1250 $outputs
set_output_delay {*}$core -min 0 $outputs
# scan_en selects SI at every scan flop, so no functional input is captured while the chains shift,
# and the tester ignores the functional outputs until the next capture. The delays only give the
# tester's window of half a test clock cycle.
set_false_path -from $inputs
set_false_path -to $outputs

# Scan chains, each against the shift clock of its phase
# Chains 20e to 20e+19 belong to engine e on phase e % 4, and top chain 160+c runs on phase c % 4.
# The tester moves scan_in and strobes scan_out within one test clock cycle of the phase edge.
foreach phase {0 1 2 3} {
    set chains {}
    for {set chain 0} {$chain < 180} {incr chain} {
        if {$chain < 160} {
            set owner [expr {($chain / 20) % 4}]
        } else {
            set owner [expr {($chain - 160) % 4}]
        }
        if {$owner == $phase} {
            lappend chains $chain
        }
    }
    set inputs [get_ports [lmap chain $chains {string cat "scan_in\[" $chain "\]"}]]
    set outputs [get_ports [lmap chain $chains {string cat "scan_out\[" $chain "\]"}]]
    set shift [at_mean_arrival shift_clk$phase]
    set_input_delay {*}$shift -max 2500 $inputs
    set_input_delay {*}$shift -min 0 $inputs
    set_output_delay {*}$shift -max 2500 $outputs
    set_output_delay {*}$shift -min 0 $outputs
}

# Phase counter
set_output_delay {*}$core -max 1250 [get_ports {scan_phase[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_phase[*]}]
