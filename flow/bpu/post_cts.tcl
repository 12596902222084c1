# bpu after the clock tree

source $::env(PROJECT_DIR)/flow/common/clock_tree.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Drive each SRAM clock pin (25 fF) through a buffer at the pin
buffer_sram_clock_pins

# Drive each clock port's wire into the die with a root buffer at the pin, so that the
# input's BUFx2 driver sees only a short stub. Without it the clk port net had 198 ps
# of slew at the slow corner.
foreach port {clk sensor_clk} {
  set bterm [$block findBTerm $port]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]
  set die [$block getDieArea]
  set x [expr {min(max($pin_x, 2.0), [$die xMax] / double($units) - 4.0)}]
  set y [expr {min(max($pin_y, 2.0), [$die yMax] / double($units) - 2.0)}]
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $loads -location [list $x $y] \
    -buffer_name ${port}_root_clkbuf -net_name ${port}_root
  puts "root buffer for $port at ($x, $y) drives [llength $loads] loads"
}
estimate_parasitics -placement

# Move each tree buffer that stands over 30 um from the centre of its loads to that
# centre. In the narrow column the tree builder left some branch buffers 100 um from
# their leaf buffers, with 190 ps of slew at the slow corner. Moving the buffer keeps the
# wire length, and with it the balance, while its parent drives the long wire to few loads.
foreach inst [clock_drivers] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set net [output_net $inst]
  if {$net eq "NULL"} {
    continue
  }
  set iterms [net_loads $net]
  set count [llength $iterms]
  if {$count == 0} {
    continue
  }
  lassign [centre_of $iterms] centre_x centre_y
  set centre_x [expr {$centre_x / $units}]
  set centre_y [expr {$centre_y / $units}]
  lassign [$inst getLocation] x y
  set distance [expr {abs($centre_x - $x / double($units)) + abs($centre_y - $y / double($units))}]
  if {$distance > 30.0} {
    place_inst -name [$inst getName] -location [list $centre_x $centre_y] -status PLACED
    puts [format "moved %s %.1f um to the centre of its %d loads" [$inst getName] $distance $count]
  }
}
detailed_placement
estimate_parasitics -placement

# Upsize clock drivers whose loads exceed 55 ps of slew at the slow corner, inside the
# 60 ps that sign-off allows at typical.
upsize_clock_drivers 55.0

# A net that still carries over 100 ps at its loads gets a repeater halfway along. The
# first level of the update clock's tree kept 174 ps at BUFx16f, since it drives the long
# wires to the branch buffers moved above.
if {[repeat_slow_clock_nets 100.0] > 0} {
  detailed_placement
  estimate_parasitics -placement
  upsize_clock_drivers 55.0
}

# Report the port registers' clock arrival against the mean of all registers
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
foreach group {all port} pattern {* u_update_port.port_*} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[string match $pattern [get_full_name $pin]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  puts [format "clock arrival of %s registers: mean %.1f ps, %.1f to %.1f ps" $group \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Balance the top's register trees. The tree builder balanced the gated update clock's
# tree coarsely against the free register trees: after the tree, the update clock's 1,126
# registers came 45 ps after the 1,340 of clk_regs (means at the slow corner), and at
# global route the worst setup path ran from an update port register to an early history
# register, 105 ps of skew, while the worst hold paths ran the other way. Each tree of
# over 100 registers that comes more than 15 ps before the latest gets delay buffers in
# front of its root buffer, one at a time, until it is within 15 ps.
proc register_tree_arrivals {} {
  set groups {}
  foreach pin [all_registers -clock_pins] {
    set net [get_full_name [get_nets -of_objects $pin]]
    if {[regexp {^clknet_(?:leaf_\d+|\d+_\d+_\d+|\d+_\d+_)_?(.*)$} $net -> group]} {
      dict lappend groups $group [get_property $pin arrival_max_rise]
    }
  }
  set means {}
  dict for {group arrivals} $groups {
    if {[llength $arrivals] > 100} {
      dict set means $group [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
  }
  return $means
}

set means [register_tree_arrivals]
dict for {group mean} $means {
  puts [format "register tree %s: mean arrival %.1f ps" $group $mean]
}
set latest [tcl::mathfunc::max {*}[dict values $means]]
dict for {group mean} $means {
  set root [$block findInst clkbuf_0_$group]
  if {$root eq "NULL"} {
    utl::warn FLW 981 "register tree $group has no root buffer clkbuf_0_$group"
    continue
  }
  set added 0
  while {$latest - [dict get [register_tree_arrivals] $group] > 15.0 && $added < 8} {
    lassign [$root getLocation] x y
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [get_pins clkbuf_0_$group/A] \
      -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
      -buffer_name clkbuf_balance_$group -net_name clknet_balance_$group
    estimate_parasitics -placement
    incr added
  }
  puts [format "register tree %s: %d delay buffers, mean arrival %.1f ps against %.1f ps" \
    $group $added [dict get [register_tree_arrivals] $group] $latest]
}
detailed_placement
estimate_parasitics -placement

# Let hold repair use the HB delay cells, which the platform's *xp* pattern bars. With
# buffers alone it took 8,473 cells, and their crowd at the update port's south edge
# overflowed global routing there.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]

source $::env(PROJECT_DIR)/flow/common/post_cts.tcl
