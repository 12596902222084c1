# Constraints after the clock tree

# Read the constraints again once the tree is built, so that port budgets count from
# the registers' mean clock arrival, then repair timing and legalize.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
repair_timing_helper
detailed_placement
