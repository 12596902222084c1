# Timing ECO on the routed database

# Repair slew, setup and hold on the final routed database with sign-off's extracted
# parasitics, route the changed nets again and refill. The result is written as
# 6_1_fill of the ECO's flow variant, whose final report and GDS the flow then makes.
# Placed cells stay LOCKED through the repair and its legalization, so that only new
# and resized cells move; every net that touches a new, resized or moved cell loses its
# wires and is routed again within an incremental global route.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Sign-off's parasitics, one file a corner
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
puts "eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators

# What each cell is and where it stands before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Swap each clock gate whose enable misses setup to its LVT twin of the same drive. The
# twins share their footprint, so the routed pins stay where they are.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(ICGx\d+)_ASAP7_75t_R$} $master -> drive]} {
    continue
  }
  set enable [get_pins [$inst getName]/ENA]
  if {[get_property $enable slack_max] < 0} {
    $inst swapMaster [[ord::get_db] findMaster ${drive}_ASAP7_75t_L]
    puts "eco: clock gate [$inst getName] $master to ${drive}_ASAP7_75t_L"
  }
}

set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental
repair_design -slew_margin 10 -verbose
# No buffer removal, pin swap or cloning: each of those changes a net of a cell that
# keeps its master and place, which the unrouting below would not see.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) \
  -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose

# Let hold repair, and only hold repair, use the HB delay cells. Allowed to repair_design
# too, an HB1xp67 became a wire buffer that drove 25 fF with 484 ps of slew once routed
# (top-eco-2).
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
  -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose
# Resized cells grow in place, so they are unlocked for the legalization; the first run
# of this stage kept them locked, and six of them overlapped their neighbours.
foreach inst $locked {
  set name [$inst getName]
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Unroute every net of a new, resized or moved cell
set changed 0
set unrouted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq \
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
}
set removed 0
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco: $changed new, resized or moved cells, $removed removed (the fillers among them), $unrouted nets unrouted"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_1_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
