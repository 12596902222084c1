# bpu, functional mode

# Clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name sensor_clk -period 10000 [get_ports sensor_clk]
set_clock_uncertainty -setup 38 [get_clocks {clk sensor_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk sensor_clk}]

# Test controls
# Hold scan_en and test_mode at 0 in this mode because the tester drives them low
# outside test. The flow reads its own copy without these lines, so that shift paths
# get hold repair.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
# sensor_clk is asynchronous to clk. Bound every path between the two domains, which
# run only into two-flop synchronizers or into held registers that a synchronized toggle
# qualifies, to one core period, so that the held value settles before it is sampled.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks sensor_clk] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks sensor_clk]

# Hold has no meaning between asynchronous clocks, and the bound above covers setup.
set_false_path -hold -from [get_clocks sensor_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks sensor_clk]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set sensor [at_mean_arrival sensor_clk]

# north: request and prediction
set_input_delay {*}$core -max 500 [get_ports {req_valid req_pc* req_rewind*}]
set_input_delay {*}$core -min 0 [get_ports {req_valid req_pc* req_rewind*}]
set_output_delay {*}$core -max 560 [get_ports {req_ready pred_*}]
set_output_delay {*}$core -min 0 [get_ports {req_ready pred_*}]

# south: update
set_input_delay {*}$core -max 680 [get_ports {upd_valid upd_pc* upd_history* upd_branch* upd_taken* upd_meta* upd_repair upd_config}]
set_input_delay {*}$core -min 0 [get_ports {upd_valid upd_pc* upd_history* upd_branch* upd_taken* upd_meta* upd_repair upd_config}]
set_output_delay {*}$core -max 680 [get_ports upd_ready]
set_output_delay {*}$core -min 0 [get_ports upd_ready]

# west: sensor readout on the core clock, sensor reset on its own
set_output_delay {*}$core -max 625 [get_ports {sensor_readout*}]
set_output_delay {*}$core -min 0 [get_ports {sensor_readout*}]
set_input_delay {*}$sensor -max 625 [get_ports sensor_rst_n]
set_input_delay {*}$sensor -min 0 [get_ports sensor_rst_n]

# core reset and scan
set_input_delay {*}$core -max 625 [get_ports {rst_n scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {rst_n scan_in*}]
set_output_delay {*}$core -max 625 [get_ports {scan_out*}]
set_output_delay {*}$core -min 0 [get_ports {scan_out*}]
