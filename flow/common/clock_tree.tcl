# Clock tree helpers

# Return the worst slew over the loads of a net, in the time unit of the libraries.
proc net_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# Return the instances that drive clock nets: tree buffers, clock gates and the root.
proc clock_drivers {} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [string match *clkbuf* [$inst getName]]} {
      lappend drivers $inst
    }
  }
  return $drivers
}

# Return the output net of an instance.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Return the load pins (dbITerms) of a net.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Return the mean position of pins (dbITerms), in database units.
proc centre_of {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Upsize clock drivers whose loads exceed the target slew at the slow corner, in up to
# three rounds.
proc upsize_clock_drivers {slew_target} {
  set larger {
    BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
    ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L
    ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
    ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R
    ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R
    ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R
  }
  for {set round 1} {$round <= 3} {incr round} {
    set resized 0
    set worst 0.0
    foreach inst [clock_drivers] {
      set net [output_net $inst]
      if {$net eq "NULL"} {
        continue
      }
      set slew [net_load_slew $net]
      set worst [expr {max($worst, $slew)}]
      set master [[$inst getMaster] getName]
      if {$slew > $slew_target && [dict exists $larger $master]} {
        puts [format "clock slew %.1f ps on [$net getName], [$inst getName] to [dict get $larger $master]" $slew]
        replace_cell [$inst getName] [dict get $larger $master]
        incr resized
      }
    }
    puts [format "clock slew round %d: worst %.1f ps, %d drivers upsized" $round $worst $resized]
    estimate_parasitics -placement
    if {$resized == 0} {
      break
    }
  }
}

# Put a repeater halfway between each clock driver and the centre of its loads where the
# loads' slew at the slow corner still exceeds the limit after upsizing. The repeater
# adds a buffer delay to that branch and takes the long wire's slew off its loads.
proc repeat_slow_clock_nets {slew_limit} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  foreach inst [clock_drivers] {
    set net [output_net $inst]
    if {$net eq "NULL"} {
      continue
    }
    set slew [net_load_slew $net]
    if {$slew <= $slew_limit} {
      continue
    }
    set iterms [net_loads $net]
    if {[llength $iterms] == 0} {
      continue
    }
    set loads [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    lassign [centre_of $iterms] centre_x centre_y
    lassign [$inst getLocation] x y
    set mid_x [expr {($x + $centre_x) / 2.0 / $units}]
    set mid_y [expr {($y + $centre_y) / 2.0 / $units}]
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $loads -location [list $mid_x $mid_y] \
      -buffer_name [$inst getName]_repeat -net_name [$net getName]_repeat
    puts [format "clock slew %.1f ps on %s: repeater at (%.1f, %.1f) for %d loads" \
      $slew [$net getName] $mid_x $mid_y [llength $loads]]
    incr count
  }
  estimate_parasitics -placement
  return $count
}

# Move every clock gate that drives a macro (a partition or an SRAM) beside the macro's
# clock pin, outside its edge, as an LVT ICGx2 like the clock buffers, and legalize.
# Move each port input buffer that drives a clock gate's enable to its port's pin, inside
# the core. The placer pulls such a buffer towards its other loads: in a trial at 900 MHz
# (runs/grade900_runs.rst, t15), upd_valid's buffer stood 122 um north of its pin on the
# die's south edge, the port's driving cell took 114 ps over that wire, and the buffer sent
# the enable back south to the port register's gate, which missed its setup by 65.6 ps
# after the tree's timing repair; with the buffer at the pin it had +47.3 ps.
proc place_enable_buffers_at_ports {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set enable [[$gate findITerm ENA] getNet]
    if {$enable eq "NULL"} {
      continue
    }
    set driver NULL
    foreach iterm [$enable getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    set inputs [lmap iterm [$driver getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
    if {[llength $inputs] != 1 || [llength [[lindex $inputs 0] getBTerms]] != 1} {
      continue
    }
    set port [lindex [[lindex $inputs 0] getBTerms] 0]
    set box [$port getBBox]
    set master [$driver getMaster]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set x [expr {$x / double($units)}]
    set y [expr {$y / double($units)}]
    place_inst -name [$driver getName] -location [list $x $y] -status PLACED
    puts "enable buffer [$driver getName] of port [$port getName] (gate [$gate getName]) moved to its pin at ($x, $y)"
  }
}

proc place_gates_beside_macros {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    foreach iterm [$gated getITerms] {
      set macro [$iterm getInst]
      if {[[$macro getMaster] getType] ne "BLOCK"} {
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      set box [$macro getBBox]
      set offset [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? 1.5 : -4.0}]
      set x [expr {$pin_x / double($units) + $offset}]
      set y [expr {$pin_y / double($units) - 1.0}]
      replace_cell [$inst getName] ICGx2_ASAP7_75t_L
      place_inst -name [$inst getName] -location [list $x $y] -status PLACED
      puts "clock gate [$inst getName] at ($x, $y) beside [$macro getName]"
    }
  }
  detailed_placement
}

# Drive each SRAM clock pin (25 fF) through a BUFx8 at the pin, outside the SRAM's edge.
proc buffer_sram_clock_pins {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  foreach sram [$block getInsts] {
    if {![string match fakeram* [[$sram getMaster] getName]]} {
      continue
    }
    set iterm [$sram findITerm clk]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set box [$sram getBBox]
    set offset [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? 1.0 : -2.0}]
    set x [expr {$pin_x / double($units) + $offset}]
    set y [expr {$pin_y / double($units) - 0.5}]
    set name [string map {\\ "" . _ [ _ ] _} [$sram getName]]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L \
      -load_pins [list [get_pins [$sram getName]/clk]] -location [list $x $y] \
      -buffer_name ${name}_clkbuf -net_name ${name}_clk
  }
  estimate_parasitics -placement
}

# Drive each clock port's wire into the die with a BUFx12f at the pin, so that the port's
# driver sees only a short stub.
proc buffer_clock_ports {ports} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  foreach port $ports {
    set bterm [$block findBTerm $port]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]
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
}

# Own clock trees
# A tree is built by recursive bisection of its loads: each half is split again across
# its longer side until at most leaf_size loads remain, which get a leaf buffer at their
# centre. A node buffer stands at the centre of its children, and a segment longer than
# ::tree_segment um gets repeaters along it. Where ::tree_leaf_span is set, a leaf whose
# loads span more than that (width plus height, um) is bisected again, and both halves
# hang on the node above as leaves of the same depth.
set ::tree_segment 40.0
set ::tree_leaf_span {}
set ::tree_count 0

proc tree_buffer {name master x y} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Drive a buffer's output into a new net and return the net.
proc tree_output {inst net_name} {
  set net [odb::dbNet_create [ord::get_db_block] $net_name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# Connect a net at (x, y) to a child input at (child_x, child_y), with repeaters every
# ::tree_segment um or less along the way.
# Return the first input on the net.
proc tree_segment {net x y child_iterm child_x child_y group} {
  set distance [expr {abs($child_x - $x) + abs($child_y - $y)}]
  set repeaters [expr {int(ceil($distance / $::tree_segment)) - 1}]
  set first $child_iterm
  for {set step 1} {$step <= $repeaters} {incr step} {
    set fraction [expr {double($step) / ($repeaters + 1)}]
    set name "clkbuf_${group}_[incr ::tree_count]"
    set repeater [tree_buffer $name BUFx12f_ASAP7_75t_L \
      [expr {$x + ($child_x - $x) * $fraction}] [expr {$y + ($child_y - $y) * $fraction}]]
    [$repeater findITerm A] connect $net
    if {$step == 1} {
      set first [$repeater findITerm A]
    }
    set net [tree_output $repeater "clknet_${group}_$::tree_count"]
  }
  $child_iterm connect $net
  return $first
}

# Width plus height of the box around loads, a list of {iterm x y} in um.
proc load_span {loads} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Build the subtree of loads, a list of {iterm x y} in um, and return its inputs, a list
# of {input x y}: one node's, or a leaf's, or two or more leaves' where a leaf was split
# for its span.
proc tree_node {loads group leaf_size} {
  set count [llength $loads]
  if {$count <= $leaf_size && $count > 1 && $::tree_leaf_span ne {} \
      && [load_span $loads] > $::tree_leaf_span} {
    puts [format "clock tree %s: %d loads over %.1f um split into two leaves" $group $count \
      [load_span $loads]]
    return [concat {*}[lmap part [split_at_gap $loads] {tree_node $part $group $leaf_size}]]
  }
  if {$count <= $leaf_size} {
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set leaf [tree_buffer "clkbuf_${group}_leaf_[incr ::tree_count]" BUFx8_ASAP7_75t_L $x $y]
    set net [tree_output $leaf "clknet_${group}_leaf_$::tree_count"]
    foreach load $loads {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    return [list [list [$leaf findITerm A] $x $y]]
  }

  # Split in four while over four leaves' worth, else in two, which keeps the tree
  # shallow above its gates
  set parts [bisect $loads]
  if {$count > 4 * $leaf_size} {
    set parts [concat [bisect [lindex $parts 0]] [bisect [lindex $parts 1]]]
  }
  set children [concat {*}[lmap part $parts {tree_node $part $group $leaf_size}]]

  # Place the node at its children's centre
  set x [expr {[tcl::mathop::+ {*}[lmap child $children {lindex $child 1}]] / [llength $children]}]
  set y [expr {[tcl::mathop::+ {*}[lmap child $children {lindex $child 2}]] / [llength $children]}]
  set node [tree_buffer "clkbuf_${group}_[incr ::tree_count]" BUFx12f_ASAP7_75t_L $x $y]
  set net [tree_output $node "clknet_${group}_$::tree_count"]
  foreach child $children {
    tree_segment $net $x $y {*}$child $group
  }
  return [list [list [$node findITerm A] $x $y]]
}

# Split loads in two at the widest gap between neighbours along their longer side, so
# that a leaf of two groups apart becomes the two groups (halves by count would cut one).
proc split_at_gap {loads} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width > $height ? 1 : 2}]
  set sorted [lsort -real -index $index $loads]
  set cut 1
  set widest -1.0
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex $sorted $i $index] - [lindex $sorted [expr {$i - 1}] $index]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  return [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
}

# Split loads in two halves across their longer side.
proc bisect {loads} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width > $height ? 1 : 2}] $loads]
  set half [expr {[llength $loads] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Build a tree from the net of a driver at (x, y) to the given load pins (dbITerms). The
# tree's first buffer is recorded in ::tree_tops for later balancing.
proc build_clock_tree {net x y iterms group leaf_size {segment 40.0} {leaf_span {}}} {
  set ::tree_segment $segment
  set ::tree_leaf_span $leaf_span
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set loads {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found load_x load_y
    lappend loads [list $iterm [expr {$load_x / double($units)}] [expr {$load_y / double($units)}]]
  }
  set tops [tree_node $loads $group $leaf_size]
  if {[llength $tops] != 1} {
    utl::error FLW 987 "clock tree $group: [llength $tops] leaves at its top, where one node was expected"
  }
  lassign [lindex $tops 0] top_iterm top_x top_y
  set first [tree_segment $net $x $y $top_iterm $top_x $top_y $group]
  set ::tree_tops($group) [[$first getInst] getName]
  puts [format "clock tree %s: %d loads, top node at (%.1f, %.1f), first buffer %s" $group \
    [llength $iterms] $top_x $top_y $::tree_tops($group)]
}
