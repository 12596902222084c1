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

  # Write the registers' mean clock insertion from the clock pin, which the top's tree
  # adds to the pin's arrival to balance the partitions against its own registers. It is
  # measured with the top's clock gate driving the pin, as in the die.
  if {$::clock_tree_built} {
    set_driving_cell -lib_cell ICGx4_ASAP7_75t_L -pin GCLK [get_ports clk]
    set arrivals [lmap pin [all_registers -clock_pins] {get_property $pin arrival_max_rise}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set out [open $views/$::env(DESIGN_NAME)_clock.mk w]
    puts $out "# written by flow/common/abstract.tcl: mean clock insertion of [llength $arrivals] registers at the slow corner, ps"
    puts $out [format "export PART_CLOCK_INSERTION = %.1f" $mean]
    close $out
    puts [format "mean clock insertion %.1f ps over %d registers" $mean [llength $arrivals]]
  }
}
