# Timing ECO on the routed database

# Repair slew, setup and hold on the final routed database with sign-off's extracted
# parasitics, and route the changed nets again globally. The result is written as
# 6_1_eco_grt.odb of the ECO's flow variant; flow/common/eco_route.tcl routes it in
# detail and refills it as 6_1_fill, whose final report and GDS the flow then makes.
# Placed cells stay LOCKED through the repair and its legalization, so that only new
# and resized cells move; every net that touches a new, resized or moved cell loses its
# wires and is routed again within an incremental global route.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Sign-off's parasitics, one file a corner
read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
# Nets that the repair makes or changes get placement estimates, and the others keep
# sign-off's parasitics. With no estimate source set, the repair read each new net as a
# bare pin load (EST-0027, "using wire load models"): in r17 at 900 MHz the first round
# reached +10.1 ps on its estimate and -99.75 ps once routed, and the second round +10.1
# and -23.86 ps. On r17's routed layout this setting leaves the slack before repair as it
# was (-43.0 and +14.6 ps), so the read parasitics stay in use.
est::set_parasitics_src placement

# Read the constraints after the parasitics, as sign-off does, so that the port budgets
# count from the same reference registers. Read before them, from the written 6_final.sdc,
# the budgets of top-eco-3 counted from a register 8 ps earlier than sign-off's.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
puts "eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators

# A later round repairs only a layout that misses the ECO's own targets: the margins on
# setup and hold, and no pin over a slew or capacitance limit, all read with sign-off's
# parasitics. Otherwise it leaves the layout as it is and marks the variant, and the
# Makefile copies the layout before it (a round's detailed route takes about as long as
# the first route of the whole top). Fanout is not counted: neither the SDC nor the kit's
# Liberty sets a fanout limit, and sta::max_fanout_violation_count crashed on this
# database (signal 11 in CheckFanouts::check).
if {[env_var_equals ECO_ONLY_IF_MISSED 1]} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts [format "eco: before repair setup %.1f ps, hold %.1f ps, %d slew or capacitance violations" \
    $setup $hold $electrical]
  if {$setup >= $::env(ECO_SETUP_MARGIN) && $hold >= $::env(ECO_HOLD_MARGIN) && $electrical == 0} {
    puts "eco: the layout meets the round's targets; nothing repaired"
    close [open $::env(RESULTS_DIR)/eco_nothing_to_repair w]
    exit 0
  }
}

# What each cell is and where it stands before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Swap each clock gate whose enable misses setup to the next faster threshold of the same
# drive (RVT to LVT, LVT to SLVT). The flavours share their footprint, so the routed pins
# stay where they are.
set faster {R L L SL}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(ICGx\d+)_ASAP7_75t_(R|L)$} $master -> drive flavour]} {
    continue
  }
  set enable [get_pins [$inst getName]/ENA]
  if {[get_property $enable slack_max] < 0} {
    set twin ${drive}_ASAP7_75t_[dict get $faster $flavour]
    $inst swapMaster [[ord::get_db] findMaster $twin]
    puts "eco: clock gate [$inst getName] $master to $twin"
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

# Split each long net with a pin over the slew limit by a buffer halfway between its
# driver and the centre of its loads. repair_design judges a net by its Steiner length,
# on which these routed nets look fine, and left them alone (6 pins in top-signoff-4,
# the worst a BUFx10 driving two loads 110 um south).
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set split_nets {}
foreach line [split $slew_report \n] {
  if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  # The report prints names unescaped; brackets are literal in them, not a pattern
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  if {$pin eq ""} {
    puts "eco: slew pin $pin_name is a port or not found, left to repair_design"
    continue
  }
  set sta_net [get_nets -of_objects $pin]
  dict set split_nets [get_full_name $sta_net] [list $sta_net [sta::sta_to_db_net $sta_net]]
}
set units [$block getDbUnitsPerMicron]
dict for {net_name nets} $split_nets {
  lassign $nets sta_net net
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || $loads eq {}} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set load_x 0.0
  set load_y 0.0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set load_x [expr {$load_x + $x / double([llength $loads])}]
    set load_y [expr {$load_y + $y / double([llength $loads])}]
  }
  set distance [expr {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / $units}]
  if {$distance < 20.0} {
    puts [format "eco: slew net %s left to repair_design, loads %.1f um from the driver" $net_name $distance]
    continue
  }
  # The loads as timing pins, taken from the net itself: the database keeps instance
  # names with their brackets escaped, and escaping them again for a lookup by name found
  # nothing for a register's scan input (eco2 of grt-seg60), so that net was not split.
  set load_pins {}
  foreach pin [get_pins -of_objects $sta_net] {
    if {[get_property $pin direction] eq "input"} {
      lappend load_pins $pin
    }
  }
  if {[llength $load_pins] != [llength $loads]} {
    error "eco: slew net $net_name has [llength $loads] loads in the database and [llength $load_pins] in timing"
  }
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $load_pins \
    -location [list [expr {($driver_x + $load_x) / 2.0 / $units}] [expr {($driver_y + $load_y) / 2.0 / $units}]] \
    -buffer_name eco_split -net_name eco_split_net
  puts [format "eco: slew net %s split halfway, loads %.1f um from the driver" $net_name $distance]
}

repair_design -slew_margin 10 -verbose
# No buffer removal, pin swap or cloning: each of those changes a net of a cell that
# keeps its master and place, which the unrouting below would not see.
# Rebuffering builds a net's tree from its global route. In a second round a net whose
# route reached only one of its two pins stopped the repair (RSZ-0074 on _01385_ in r14 of
# the 900 MHz grade), so the repair then goes on without buffering.
if {[catch {repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) \
      -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose} message]} {
  puts "eco: setup repair stopped ($message), repaired again without buffering"
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) \
    -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -skip_buffering -verbose
}

# Let hold repair, and only hold repair, use the HB delay cells. Allowed to repair_design
# too, an HB1xp67 became a wire buffer that drove 25 fF with 484 ps of slew once routed
# (top-eco-2).
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
# A hold buffer must leave the round's setup margin on every path through it: in r17 at
# 900 MHz one stood on upd_repair's input path, which also reaches u_dispatch.req_ready_q.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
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

# Unroute every net of a new, resized or moved cell. A cell that only changed its
# threshold flavour in place keeps its nets' wires: the flavours' LEF macros differ in
# their implant layers alone, so every pin shape stays where the wires end. When the
# update gate went to SLVT in eco1-ea7551d, its enable net was unrouted and came back
# 2.3 fF heavier, which cost the enable 5.4 ps against the 4.6 ps of setup time that the
# swap gained (both read with sign-off's parasitics).
set changed 0
set swapped 0
set unrouted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] old_master old_location
    if {$old_location eq [$inst getLocation]} {
      if {$old_master eq $master} {
        continue
      }
      if {[regsub {_ASAP7_75t_[A-Z]+$} $old_master {}] eq [regsub {_ASAP7_75t_[A-Z]+$} $master {}]} {
        incr swapped
        continue
      }
    }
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
puts "eco: $changed new, resized or moved cells, $swapped swapped to another threshold in place (wires kept), $removed removed (the fillers among them), $unrouted nets unrouted"
global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/6_1_eco_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
