# bpu_part before the clock tree

# Estimate clock wires as M5 (19 ohm/um) in place of the platform's 51 ohm/um, so the
# tree is not over-buffered for wire that is never that resistive.
set_wire_rc -clock -layer M5

# Move each SRAM's clock gate beside the SRAM's clock pin, in the channel that the pin
# faces, and make it LVT like the clock buffers. Placement left some gates 45 um away,
# where the gated net alone had 400 ps of slew at the slow corner.
source $::env(PROJECT_DIR)/flow/common/clock_tree.tcl
place_gates_beside_macros

# The tree builder puts the clock gates on a macro tree of their own. Hung on the
# register tree instead, the SRAMs were clocked 45 ps after the flops, and hold repair
# at their inputs ran out of buffers (RSZ-0060). post_cts.tcl buffers the gates instead.
