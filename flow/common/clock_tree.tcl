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
