# bpu after the clock tree

source $::env(PROJECT_DIR)/flow/common/clock_tree.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Drive each SRAM clock pin (25 fF) through a buffer at the pin
buffer_sram_clock_pins

# Drive the sensor_clk port's wire into the die with a root buffer at the pin
buffer_clock_ports sensor_clk
detailed_placement
estimate_parasitics -placement

# Upsize clock drivers whose loads exceed 45 ps of slew at the slow corner, and put a
# repeater on any net still over 60 ps. Routed, a clock net came out up to 1.5 times
# this estimate at the default wire width (the update tree's top node: at most 54 ps here,
# 81.0 ps in release 1.0), which the inner nets' wide rule below answers. A repeater
# limit of 50 ps put a repeater on the update tree's clknet_update_437 at 50.2 ps, which
# legalization left beside its driver: a stage of pure delay under the update gate, which
# moved the gate's clock 24 ps earlier and its enable from +7.6 to -30.7 ps
# (routed, in sign-off's extraction).
upsize_clock_drivers 45.0
if {[repeat_slow_clock_nets 60.0] > 0} {
  detailed_placement
  estimate_parasitics -placement
  upsize_clock_drivers 45.0
}

# Balance the trees at the slow corner. Each register tree's registers, and each
# partition's registers (its clock pin plus the partition's own mean insertion,
# PART_CLOCK_INSERTION), should arrive together. A tree more than 10 ps before the latest
# gets delay buffers in front of its first buffer, one at a time.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
proc tree_arrival {group} {
  set arrivals {}
  if {[string match parts_* $group]} {
    foreach part [get_cells -filter "ref_name == bpu_part" *] {
      set pin [get_pins [get_full_name $part]/clk]
      set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
      set gate_net [get_full_name [get_nets -of_objects [get_pins [get_full_name $gate]/CLK]]]
      if {[string match "clknet_${group}_leaf_*" $gate_net]} {
        lappend arrivals [expr {[get_property $pin arrival_max_rise] + $::env(PART_CLOCK_INSERTION)}]
      }
    }
  } else {
    foreach pin [all_registers -clock_pins] {
      if {[string match "clknet_${group}_leaf_*" [get_full_name [get_nets -of_objects $pin]]]} {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
  }
  if {$arrivals eq {}} {
    utl::error FLW 986 "clock tree $group reaches no register"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Balance the leaves of each register tree first. A leaf whose registers come more than
# 20 ps before the tree's 95th percentile gets delay buffers in front of its leaf buffer,
# about 22 ps each at the slow corner.
proc leaf_arrivals {group} {
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    set net [get_full_name [get_nets -of_objects $pin]]
    if {[string match "clknet_${group}_leaf_*" $net]} {
      dict lappend leaves $net [get_property $pin arrival_max_rise]
    }
  }
  set means {}
  dict for {net arrivals} $leaves {
    dict set means $net [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  return $means
}

set groups [array names ::tree_tops]
foreach group $groups {
  if {[string match parts_* $group]} {
    continue
  }
  set means [leaf_arrivals $group]
  set sorted [lsort -real [dict values $means]]
  set target [lindex $sorted [expr {int(0.95 * ([llength $sorted] - 1))}]]
  set added 0
  dict for {net mean} $means {
    set leaf [$block findInst [regsub {^clknet_} $net clkbuf_]]
    if {$target - $mean <= 20.0 || $leaf eq "NULL"} {
      continue
    }
    for {set count [expr {int(round(($target - $mean) / 22.0))}]} {$count > 0} {incr count -1} {
      set location [$leaf getLocation]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$leaf getName]/A] \
        -location [list [expr {[lindex $location 0] / double($units)}] [expr {[lindex $location 1] / double($units)}]] \
        -buffer_name clkbuf_${group}_skew -net_name clknet_${group}_skew
      incr added
    }
  }
  estimate_parasitics -placement
  puts [format "clock tree %s: %d delay buffers over %d leaves, up to %.1f ps" $group $added [dict size $means] $target]
}

foreach group $groups {
  dict set means $group [tree_arrival $group]
  puts [format "clock tree %s: mean arrival %.1f ps" $group [dict get $means $group]]
}
set latest [tcl::mathfunc::max {*}[dict values $means]]
# A gated tree takes its delay in front of the gate, so that the gate's enable, which
# comes from the request and update ports, has the later clock.
foreach group $groups {
  if {[info exists ::tree_gates($group)]} {
    set first $::tree_gates($group)
    set input CLK
  } else {
    set first $::tree_tops($group)
    set input A
  }
  set added 0
  while {$latest - [tree_arrival $group] > 10.0 && $added < 16} {
    set location [[$block findInst $first] getLocation]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [get_pins $first/$input] \
      -location [list [expr {[lindex $location 0] / double($units)}] [expr {[lindex $location 1] / double($units)}]] \
      -buffer_name clkbuf_${group}_delay -net_name clknet_${group}_delay
    estimate_parasitics -placement
    incr added
  }
  puts [format "clock tree %s: %d delay buffers, mean arrival %.1f ps against %.1f ps" \
    $group $added [tree_arrival $group] $latest]
  if {[info exists ::tree_gates($group)]} {
    puts [format "clock tree %s: gate enable slack %.1f ps before timing repair" $group [get_property [get_pins $::tree_gates($group)/ENA] slack_max]]
  }
}
# Route the trees' long inner nets at triple width and double spacing on M6 and M7, the upper
# clock layers, against their wire resistance: nets that reach only clock buffers and
# gates over more than 30 um (half perimeter of their pins). Given to all 846 inner nets,
# the delay chains among them, the rule left 22,987 router violations after the first
# pass (1,959 without it), mostly at pins on M2; leaf nets, which reach the registers,
# keep the default rule too. On M4 and M5 as well, the 55 long nets left 108 rectangle
# violations (LEF58_RECTONLY) on those two layers that ten more router iterations did not
# clear (dev6 in runs/bpu_top_clock_ndr.rst); on M6 and M7 the router cleared its 3.
# The width is three times the minimum, not two: the kit's rules M6.W.3 and M7.W.3 forbid
# a wire as wide as an even multiple of the minimum (64 nm on M6 and M7), and sign-off's
# drc found 8 such wire ends on M6 in 185 of the die's 925 windows of eco1-seg60
# (runs/bpu_top_run_time.rst). The spacing stays double (64 nm), under the technology
# LEF's 72 nm beside a wire 33 nm or wider: with the inner nets held to M6 and M7
# (clock_layers.tcl), global routing stopped on r16's tree with GRT-0228 (an edge usage of
# 65,437 against 3,300) at a spacing of 72, 96 or 128 nm, and routed at 64
# (runs/grade900_runs.rst).
set clock_layers {M6 M7}
create_ndr -name clock_3w2s -spacing [concat {*}[lmap layer $clock_layers {list $layer *2}]] \
  -width [concat {*}[lmap layer $clock_layers {list $layer *3}]]
set ndr [$block findNonDefaultRule clock_3w2s]
set wide 0
foreach inst [clock_drivers] {
  set net [output_net $inst]
  if {$net eq "NULL" || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  set inner 1
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {![string match *clkbuf* [$load getName]] && ![string match ICG* [[$load getMaster] getName]]} {
      set inner 0
      break
    }
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
  if {$inner && $span > 30.0} {
    $net setNonDefaultRule $ndr
    incr wide
  }
}
puts "clock nets at triple width and double spacing on [join $clock_layers {, }]: $wide"

detailed_placement
estimate_parasitics -placement

# Report the port registers' clock arrival against the mean of all registers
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

# Let hold repair use the HB delay cells, which the platform's *xp* pattern bars. With
# buffers alone it took 8,473 cells, and their crowd at the update port's south edge
# overflowed global routing there.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]

source $::env(PROJECT_DIR)/flow/common/post_cts.tcl
