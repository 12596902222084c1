# bpu, scan shift mode

# Speed grade
# clk's period in ps comes from BPU_PERIOD_PS, which make sets from GRADE (1111 for the
# 900 MHz grade) and the 900 MHz sign-off configurations set as a mode variable; without
# it, the 800 MHz grade's 1250. One SDC serves both grades.
set period [expr {[info exists ::env(BPU_PERIOD_PS)] ? $::env(BPU_PERIOD_PS) : 1250}]

# Clocks
# Both clocks shift at 10 ns.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name sensor_clk -period 10000 [get_ports sensor_clk]
set_clock_uncertainty -setup 38 [get_clocks {clk sensor_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk sensor_clk}]

# Clock-path slew: at most 75 ps at every corner, 6% of clk's period at 800 MHz and 6.75%
# at 900 MHz (the specification allows 10% of the period, 125 and 111 ps). The top's trees
# are built to 45 ps at the slow corner on the placement estimate, with a repeater on any
# net still over 60 ps (flow/bpu/post_cts.tcl), since a routed clock net came out up to
# 1.5 times that estimate; clock pins then also keep under the 60 ps that sign-off allows
# at the typical corner. The same tree serves the shift mode, with the same limit.
set_max_transition -clock_path 75 [all_clocks]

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

# Derate the sensor by 10% too, because its views carry one estimate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */droop_thermal_sensor]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */droop_thermal_sensor]

# Drivers and loads
# Timing views are written without the driving cell, which write_timing_model would
# otherwise count into every arc.
if {![info exists ::env(SDC_NO_DRIVER)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Sensor crossings
# sensor_clk is asynchronous to clk. Each crossing is named by its launching and
# capturing registers and bounded to one core period, which is less than the two
# capturing cycles that pass before the value is used. Hold has no meaning between
# asynchronous clocks, so each bound drops its hold check. The chains never cross
# between the clocks, and both clocks stay asynchronous in shift, so the functional
# bounds hold here too.
set readout u_sensor_bridge.u_readout
set trim u_sensor_bridge.u_trim

# Bound the sample toggle into its core synchronizer.
set_max_delay $period -ignore_clock_latency -from [get_cells $readout.held_toggle*] -to [get_cells $readout.u_toggle_sync.first_stage*]
set_false_path -hold -from [get_cells $readout.held_toggle*] -to [get_cells $readout.u_toggle_sync.first_stage*] ;# no common edge

# Bound the held sample, which the synchronized toggle loads two core cycles later.
set_max_delay $period -ignore_clock_latency -from [get_cells $readout.held_data*] -to [get_cells $readout.sensor_readout\[*]
set_false_path -hold -from [get_cells $readout.held_data*] -to [get_cells $readout.sensor_readout\[*] ;# no common edge

# Bound the trim acknowledge into its core synchronizer.
set_max_delay $period -ignore_clock_latency -from [get_cells $trim.acknowledge*] -to [get_cells $trim.u_acknowledge_sync.first_stage*]
set_false_path -hold -from [get_cells $trim.acknowledge*] -to [get_cells $trim.u_acknowledge_sync.first_stage*] ;# no common edge

# Bound the trim request into its sensor synchronizer.
set_max_delay $period -ignore_clock_latency -from [get_cells $trim.request*] -to [get_cells $trim.u_request_sync.first_stage*]
set_false_path -hold -from [get_cells $trim.request*] -to [get_cells $trim.u_request_sync.first_stage*] ;# no common edge

# Bound the held trim and enable, which the synchronized request loads two sensor cycles later.
set_max_delay $period -ignore_clock_latency -from [get_cells [list $trim.send_trim* $trim.send_enable*]] -to [get_cells [list $trim.sensor_trim* $trim.sensor_enable*]]
set_false_path -hold -from [get_cells [list $trim.send_trim* $trim.send_enable*]] -to [get_cells [list $trim.sensor_trim* $trim.sensor_enable*]] ;# no common edge

# Bound the synchronized core reset into its sensor synchronizer.
set_max_delay $period -ignore_clock_latency -from [get_cells u_reset.u_core_reset_sync.u_sync.q*] -to [get_cells u_reset.u_core_reset_to_sensor.first_stage*]
set_false_path -hold -from [get_cells u_reset.u_core_reset_sync.u_sync.q*] -to [get_cells u_reset.u_core_reset_to_sensor.first_stage*] ;# no common edge

# Bound the merged sensor reset into its core synchronizer.
set_max_delay $period -ignore_clock_latency -from [get_cells u_reset.sensor_reset*] -to [get_cells u_reset.u_sensor_reset_to_core.first_stage*]
set_false_path -hold -from [get_cells u_reset.sensor_reset*] -to [get_cells u_reset.u_sensor_reset_to_core.first_stage*] ;# no common edge

# Port budgets
# The tester gives every port 3 ns of the 10 ns shift period. Chain 19's scan ports count
# from sensor_clk, as in the functional mode, whose constraints the flow's hold repair
# reads.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set sensor [at_mean_arrival sensor_clk]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat {rst_n req_valid req_pc* req_rewind* upd_valid upd_pc* upd_history* upd_branch* upd_taken* upd_meta* upd_repair upd_config} $core_scan_in]]
set core_outputs [get_ports [concat {req_ready pred_* upd_ready sensor_readout*} $core_scan_out]]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_input_delay {*}$sensor -max 3000 [get_ports {sensor_rst_n scan_in[19]}]
set_input_delay {*}$sensor -min 0 [get_ports {sensor_rst_n scan_in[19]}]
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_output_delay {*}$sensor -max 3000 [get_ports {scan_out[19]}]
set_output_delay {*}$sensor -min 0 [get_ports {scan_out[19]}]
