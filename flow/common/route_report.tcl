# Routed level report

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/flow/common/clock_tree.tcl
set stage $::env(STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Pick parasitics by stage. The constraints are read after them, so that the port
# budgets count from the tree's mean arrival once there is a tree.
set clock_tree_built [expr {![string match 3_* $stage]}]
if {[string match 5_1* $stage]} {
  source $::env(FASTROUTE_TCL)
  if {![grt::have_routes]} {
    global_route -congestion_report_file $::env(REPORTS_DIR)/${stage}_congestion.rpt
  }
  estimate_parasitics -global_routing
  set source "global route"
} elseif {[string match 5_* $stage] || [string match 6_* $stage]} {
  set spef $::env(RESULTS_DIR)/${stage}_report.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  set source extraction
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set source placement
}
set ::clock_tree_built $clock_tree_built
read_sdc $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME)_func.sdc
if {$source eq "extraction"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# slack at each corner
set report_file $::env(REPORTS_DIR)/${stage}_route_func.rpt
set setup [sta::worst_slack -max -corner slow]
set total [sta::total_negative_slack -max -corner slow]
set hold_fast [sta::worst_slack -min -corner fast]
set hold_slow [sta::worst_slack -min -corner slow]

# clock tree
set worst_slew 0.0
set worst_net ""
foreach inst [clock_drivers] {
  set net [output_net $inst]
  if {$net eq "NULL"} {
    continue
  }
  set slew [net_load_slew $net]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_net [$net getName]
  }
}
set arrivals {}
foreach pin [all_registers -clock_pins] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set sram_arrivals {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend sram_arrivals [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# cells and area
set cells 0
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set area [expr {$area / double([$block getDbUnitsPerMicron]) ** 2}]

# write the worst paths
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $report_file
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded >> $report_file
report_checks -path_delay min -corner slow -group_path_count 5 >> $report_file
report_check_types -max_slew -max_capacitance -violators >> $report_file

puts [format "%s %s (%s): setup %.1f ps, tns %.1f ps, hold %.1f ps fast, %.1f ps slow, %d cells, %.1f um2" \
  $::env(DESIGN_NAME) $stage $source $setup $total $hold_fast $hold_slow $cells $area]
puts [format "clock: %d register pins, mean arrival %.1f ps, spread %.1f to %.1f ps, srams %.1f to %.1f ps, worst load slew %.1f ps on %s" \
  [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
  [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals] $worst_slew $worst_net]
puts "worst paths in $report_file"
