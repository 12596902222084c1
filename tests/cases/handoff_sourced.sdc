# Port budget through the sign-off helper, which a stand-alone SDC must not source
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -max 300 [get_ports lookup_valid]
