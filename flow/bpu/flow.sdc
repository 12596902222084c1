# bpu, flow constraints

source $::env(PROJECT_DIR)/constraints/bpu_func.sdc

# Free the test controls so that the scan enable nets are buffered and shift paths get
# hold repair. Sign-off holds them in each mode instead.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_input_delay {*}$core -max 625 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
