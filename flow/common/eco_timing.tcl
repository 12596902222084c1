# Timing ECO on the routed database

# Repair setup and hold on the filled, routed database with its extracted parasitics,
# then route the changed nets again and refill. The result is written as
# 6_1_fill of the ECO variant, whose final report and GDS the flow then makes.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/common/clock_tree.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Extract the routed wires, with the one set of rules that serves both corners
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(ECO_RESULTS)/6_1_eco_before.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Keep every placed cell in place, so that only new and resized cells move
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Repair within the routed design
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -setup -hold -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
detailed_placement

# Route again every net that touches a new or resized cell
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr touched
    }
  }
}
puts "eco: $touched nets unrouted for rerouting"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_1_eco_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# refill and write
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(ECO_RESULTS)/6_1_fill.odb
