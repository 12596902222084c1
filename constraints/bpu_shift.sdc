# bpu, scan shift mode

# Clocks
# Both clocks shift at 10 ns.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name sensor_clk -period 10000 [get_ports sensor_clk]
set_clock_uncertainty -setup 38 [get_clocks {clk sensor_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk sensor_clk}]

# Test controls
# Hold scan_en and test_mode at 1 because this mode shifts the chains with every clock
# gate open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10% because they have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Sensor crossings
# The chains never cross between the clocks, and in shift both clocks are still
# asynchronous, so the functional bound stays on the crossings.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks sensor_clk] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks sensor_clk]

# Hold has no meaning between asynchronous clocks, and the bound above covers setup.
set_false_path -hold -from [get_clocks sensor_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks sensor_clk]

# Port budgets
# The tester gives every port 3 ns of the 10 ns shift period.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set sensor [at_mean_arrival sensor_clk]
set core_inputs [get_ports {rst_n req_* upd_valid upd_pc* upd_history* upd_branch* upd_taken* upd_meta* upd_repair upd_config scan_in*}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_input_delay {*}$sensor -max 3000 [get_ports sensor_rst_n]
set_input_delay {*}$sensor -min 0 [get_ports sensor_rst_n]
set_output_delay {*}$core -max 3000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
