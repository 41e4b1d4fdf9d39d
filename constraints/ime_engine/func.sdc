# ime_engine functional mode

# Core clock from the engine clock gate
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their cells take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]

# Hold the test controls in functional mode
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Drive and load every boundary pin like a top-level register
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets against the mean clock arrival at the registers
# Each side of the boundary gets 40% of the period from its register to the pin (377 ps),
# so an output is due 566 ps before the capturing edge.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_budget 377
set output_budget 566

# Reset and engine index
set_input_delay {*}$outside -max $input_budget [get_ports {rst_n engine_id*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n engine_id*}]

# CTU words
set_input_delay {*}$outside -max $input_budget [get_ports cmd_*]
set_input_delay {*}$outside -min 0 [get_ports cmd_*]

# Slot commands
set_input_delay {*}$outside -max $input_budget [get_ports {slot_valid slot_coarse* slot_fine*}]
set_input_delay {*}$outside -min 0 [get_ports {slot_valid slot_coarse* slot_fine*}]
set_output_delay {*}$outside -max $output_budget [get_ports slot_idle]
set_output_delay {*}$outside -min 0 [get_ports slot_idle]

# Reference words
set_input_delay {*}$outside -max $input_budget [get_ports refw_*]
set_input_delay {*}$outside -min 0 [get_ports refw_*]

# Coarse results and CTU release
set_output_delay {*}$outside -max $output_budget [get_ports {coarse_* ctu_release*}]
set_output_delay {*}$outside -min 0 [get_ports {coarse_* ctu_release*}]

# Bests per shape
set_input_delay {*}$outside -max $input_budget [get_ports best_ready]
set_input_delay {*}$outside -min 0 [get_ports best_ready]
set_output_delay {*}$outside -max $output_budget [get_ports {best_valid best_shape* best_cost* best_mv_*}]
set_output_delay {*}$outside -min 0 [get_ports {best_valid best_shape* best_cost* best_mv_*}]

# Scan chains
set_input_delay {*}$outside -max $input_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
