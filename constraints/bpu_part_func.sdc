# bpu_part, functional mode

# Speed grade
# clk's period in ps comes from BPU_PERIOD_PS, which make sets from GRADE (1111 for the
# 900 MHz grade) and the 900 MHz sign-off configurations set as a mode variable; without
# it, the 800 MHz grade's 1250. One SDC serves both grades.
set period [expr {[info exists ::env(BPU_PERIOD_PS)] ? $::env(BPU_PERIOD_PS) : 1250}]

# Clock
# clk is the top's gated branch of the core clock.
create_clock -name clk -period $period [get_ports clk]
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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Drivers and loads
# Abstract views are written without the driving cell, which write_timing_model would
# otherwise count into every arc.
if {![info exists ::env(SDC_NO_DRIVER)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets
# The top launches lookup_* from the index registers that sit in the column beside this
# edge: clock to output 60 ps and about 40 um of buffered wire, 240 ps in all. 300 ps is
# the top's share, so 950 ps remain here for the SRAM address mux and setup.
# update_* come from the top's command registers beside the partition and rst_n from
# the top's reset register, alike.
# result_* go to the merge registers at the die centre: up to 100 um of wire (150 ps)
# and the 11 to 13 bit sum with the provider select (550 ps) before setup, so the top
# keeps 800 ps at 1250 ps and this side 450 ps for its result registers at the corner.
# update_credit feeds the top's free-entry counters and the ready register: this side
# keeps 600 ps. The top's shares of the inputs are wire and clock-to-output, so they stay
# 300 ps at either grade; the outputs' shares are the period less this side's.
# Each pair of budgets sums to at most the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set result_budget [expr {$period - 450}]
set credit_budget [expr {$period - 600}]

set lookup_inputs [get_ports {lookup_valid lookup_weight_index* lookup_tag_set* lookup_tag[*]}]
set_input_delay {*}$outside -max 300 $lookup_inputs
set_input_delay {*}$outside -min 0 $lookup_inputs

set update_inputs [get_ports {update_valid update_weight_* update_taken* update_tag* update_alloc*}]
set_input_delay {*}$outside -max 300 $update_inputs
set_input_delay {*}$outside -min 0 $update_inputs

set control_inputs [get_ports {rst_n scan_in*}]
set_input_delay {*}$outside -max 300 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

set result_outputs [get_ports {result_*}]
set_output_delay {*}$outside -max $result_budget $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

set credit_outputs [get_ports {update_credit scan_out*}]
set_output_delay {*}$outside -max $credit_budget $credit_outputs
set_output_delay {*}$outside -min 0 $credit_outputs
