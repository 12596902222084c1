# bpu_part, scan shift mode

# Speed grade
# clk's period in ps comes from BPU_PERIOD_PS, which make sets from GRADE (1111 for the
# 900 MHz grade) and the 900 MHz sign-off configurations set as a mode variable; without
# it, the 800 MHz grade's 1250. One SDC serves both grades.
set period [expr {[info exists ::env(BPU_PERIOD_PS)] ? $::env(BPU_PERIOD_PS) : 1250}]

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Clock-path slew: at most 75 ps at every corner, 6% of clk's period at 800 MHz and 6.75%
# at 900 MHz (the specification allows 10% of the period, 125 and 111 ps). The partition's
# trees are built to 55 ps at the slow corner (flow/bpu_part/post_cts.tcl), so that clock
# pins also keep under the 60 ps that sign-off allows at the typical corner, where a
# wire-bound net is nearly as slow as at the slow corner. The same tree serves the shift
# mode, with the same limit.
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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Drivers and loads
if {![info exists ::env(SDC_NO_DRIVER)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets
# The tester gives every port 3 ns of the 10 ns shift period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set shift_inputs [get_ports {rst_n lookup_* update_valid update_weight_* update_taken* update_tag* update_alloc* scan_in*}]
set_input_delay {*}$outside -max 3000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
