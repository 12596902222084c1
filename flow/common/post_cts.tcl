# Constraints after the clock tree

# Read the constraints again once the tree is built, so that port budgets count from
# the registers' mean clock arrival, then repair timing and legalize. Hold buffers may
# take up to 40% of the cells, since every scan input needs some in a large block.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
repair_timing_helper -max_buffer_percent 40
detailed_placement
