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
set ::env(SDC_NO_DRIVER) 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
puts "wrote $views/$::env(DESIGN_NAME)_$corner.lib"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
  puts "wrote $views/$::env(DESIGN_NAME).lef"
}
