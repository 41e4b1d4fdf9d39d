# wendover_ime functional mode

# Clocks
create_clock -name clk_core -period 943 [get_ports clk_core]
create_clock -name clk_fabric -period 1250 [get_ports clk_fabric]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Hold both test controls low, so every engine and group clock mux passes its functional clock and
# the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers, loads and derates
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Clock-domain crossings
# The domains are asynchronous. Only the Gray pointers and FIFO words of the reference and refill
# FIFOs cross, each behind a synchronizer, so every crossing is bounded to one core period without
# clock latency and has no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# Resets
# The reset pins are asynchronous. Each reaches the clear pins of its two synchronizers, and through
# its own domain's synchronizer that domain's logic and its ready and valid ports, which the reset
# gates. The other domain's copy registers the assertion, so the pin reaches nothing there beyond
# the synchronizer. Each pin is bounded to one period of its own domain and has no removal check.
set_max_delay 943 -from [get_ports rst_core_n]
set_max_delay 1250 -from [get_ports rst_fabric_n]
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# CTU and commands
set_input_delay {*}$core -max 420 [get_ports {ctu_valid ctu_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {ctu_valid ctu_data[*]}]
set_output_delay {*}$core -max 420 [get_ports ctu_ready]
set_output_delay {*}$core -min 0 [get_ports ctu_ready]

# Reference pixels
set_input_delay {*}$fabric -max 500 [get_ports {ref_valid ref_data[*]}]
set_input_delay {*}$fabric -min 0 [get_ports {ref_valid ref_data[*]}]
set_output_delay {*}$fabric -max 500 [get_ports ref_ready]
set_output_delay {*}$fabric -min 0 [get_ports ref_ready]

# Refill requests
set_output_delay {*}$fabric -max 500 [get_ports {refill_valid refill_data[*]}]
set_output_delay {*}$fabric -min 0 [get_ports {refill_valid refill_data[*]}]
set_input_delay {*}$fabric -max 500 [get_ports refill_ready]
set_input_delay {*}$fabric -min 0 [get_ports refill_ready]

# Results
set_output_delay {*}$core -max 470 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data[*]}]
set_input_delay {*}$core -max 470 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]

# Scan ports
set_input_delay {*}$core -max 470 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 470 [get_ports {scan_out[*] scan_phase[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*] scan_phase[*]}]
# scan_en is low here, so a scan input reaches only deselected SI pins, and nothing samples the
# chains' last flops or the cleared phase counter at the scan outputs. The delays only give
# the tester's window of half a core period.
set_false_path -to [get_ports {scan_out[*] scan_phase[*]}]
# The chains of the fabric groups start on clk_fabric flops, so a scan input is bounded like the
# other crossings rather than cut, which would leave those crossings unbounded. The bound is the
# 2.5 ns window that the tester gives a scan input in shift, not a core period, because with
# scan_en low no path from a scan input is functional, and a top chain's first flop can lie
# across the spine from its pin on the west edge.
set_max_delay 2500 -ignore_clock_latency -from [get_ports {scan_in[*]}]
