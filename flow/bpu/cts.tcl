# bpu before the clock tree

# Estimate clock wires as M5 (19 ohm/um) in place of the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# Move every clock gate that drives a macro (a partition or an SRAM) beside the macro's
# clock pin, outside its edge, and make it LVT like the clock buffers. The tree then
# ends at the partitions' pins with the architectural gates next to them.
source $::env(PROJECT_DIR)/flow/common/clock_tree.tcl
place_gates_beside_macros
