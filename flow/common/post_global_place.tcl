# After global placement

source $::env(FLOW_DIR)/scan/stitch_chains.tcl
source $::env(FLOW_DIR)/common/connect_supplies.tcl
