# Partition views

# Write one corner's timing view in a session of its own, since with several corners
# loaded every view gets the slow clock to output. The constraints carry no driving
# cell, which write_timing_model would otherwise count into every arc.
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Take the routed block's extracted parasitics where they exist. The port budgets
# count from the registers' mean clock arrival, so parasitics come first.
set spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
if {[file exists $spef]} {
  read_spef $spef
  puts "read $spef"
} else {
  estimate_parasitics -placement
}

# Propagate the clock once the tree is built
set ::clock_tree_built [expr {![string match {[123]_*} $::env(ABSTRACT_SOURCE)]}]
set ::env(SDC_NO_DRIVER) 1
read_sdc $::env(FLOW_SDC_FILE)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
puts "wrote $views/$::env(DESIGN_NAME)_$corner.lib"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
  puts "wrote $views/$::env(DESIGN_NAME).lef"
}
