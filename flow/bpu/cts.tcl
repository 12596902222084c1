# bpu before the clock tree

# Estimate clock wires as M5 (19 ohm/um) in place of the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# Move every clock gate that drives a macro (a partition or an SRAM) beside the macro's
# clock pin, outside its edge, and make it LVT like the clock buffers.
source $::env(PROJECT_DIR)/flow/common/clock_tree.tcl
place_gates_beside_macros

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Find the root's place, just north of the sensor's halo at the die centre
set sensor [$block findInst u_sensor]
set sensor_box [$sensor getBBox]
set root_x [expr {([$sensor_box xMin] + [$sensor_box xMax]) / 2.0 / $units}]
set root_y [expr {[$sensor_box yMax] / double($units) + 5.0}]

# Buffer the clk port and run the trunk from it to the root
buffer_clock_ports clk
set port_buffer [[lindex [net_loads [[$block findBTerm clk] getNet]] 0] getInst]
lassign [$port_buffer getLocation] port_x port_y
set root [tree_buffer clkbuf_clk_root BUFx16f_ASAP7_75t_L $root_x $root_y]
set root_net [tree_output $root clknet_clk_root]
set port_net [output_net $port_buffer]
set loads [net_loads $port_net]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $root_net
}
tree_segment $port_net [expr {$port_x / double($units)}] [expr {$port_y / double($units)}] \
  [$root findITerm A] $root_x $root_y trunk

# Sort the root's loads: registers, the partitions' gates and the other gates
set registers {}
set partition_gates {}
set gates {}
foreach iterm $loads {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
    lappend registers $iterm
  } elseif {[string match ICG* $master]} {
    set gated [[$inst findITerm GCLK] getNet]
    set drives_block 0
    foreach load [net_loads $gated] {
      if {[[[$load getInst] getMaster] getType] eq "BLOCK"} {
        set drives_block 1
      }
    }
    if {$drives_block} {
      lappend partition_gates $iterm
    } else {
      lappend gates $inst
    }
  } else {
    utl::error FLW 985 "clk load [$inst getName]/[[$iterm getMTerm] getName] ($master) is neither a register nor a clock gate"
  }
}
puts "clk root: [llength $registers] registers, [llength $partition_gates] partition gates, [llength $gates] other gates"

# Build the trees: the free registers, each gate's registers, and the four partition
# gates in two pairs
build_clock_tree $root_net $root_x $root_y $registers regs 16
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  if {![regexp {^u_(\w+?)_clock_gate} [$gate getName] -> group]} {
    set group gate[incr gate_count]
  }
  set gate_registers {}
  set sram_gates {}
  foreach iterm [net_loads $gated] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend sram_gates $iterm
    } else {
      lappend gate_registers $iterm
    }
  }

  # Make the gate an LVT ICGx3 like the clock buffers
  replace_cell [$gate getName] ICGx3_ASAP7_75t_L

  # Split the registers of a gate whose enable comes from an input port into quarters,
  # each behind a copy of the gate at its centre. Each copy's tree is a level shallower
  # and its clock comes later, which leaves the port's enable path more of the cycle:
  # with one update gate its enable from upd_valid missed setup by 16 ps (top-signoff-4).
  set parts [list $gate_registers]
  if {[fed_by_port [$gate findITerm ENA]]} {
    set loads {}
    foreach iterm $gate_registers {
      lassign [$iterm getAvgXY] found load_x load_y
      lappend loads [list $iterm [expr {$load_x / double($units)}] [expr {$load_y / double($units)}]]
    }
    set halves [bisect $loads]
    set parts {}
    foreach quarter [concat [bisect [lindex $halves 0]] [bisect [lindex $halves 1]]] {
      lappend parts [lmap load $quarter {lindex $load 0}]
    }
  }

  # Put each gate at the centre of its registers and reach it from the root over
  # repeaters. Beside the root, the update gate's clock came about 320 ps before its
  # registers', too early for its enable from upd_valid.
  set copy 0
  set copy_clock_pins {}
  foreach part $parts {
    if {$copy == 0} {
      set instance $gate
      set net $gated
      set part_group $group
    } else {
      set instance [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$copy]
      foreach pin {ENA SE} {
        [$instance findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gated getName]_copy$copy]
      $net setSigType CLOCK
      [$instance findITerm GCLK] connect $net
    }
    if {[llength $parts] > 1} {
      set part_group ${group}_$copy
    }
    lassign [centre_of $part] gate_x gate_y
    set gate_x [expr {$gate_x / $units}]
    set gate_y [expr {$gate_y / $units}]
    place_inst -name [$instance getName] -location [list $gate_x $gate_y] -status PLACED
    set clock_pin [$instance findITerm CLK]
    if {$copy == 0} {
      $clock_pin disconnect
    }
    if {[llength $parts] == 1} {
      tree_segment $root_net $root_x $root_y $clock_pin $gate_x $gate_y ${part_group}_gate
    } else {
      lappend copy_clock_pins $clock_pin
    }
    build_clock_tree $net $gate_x $gate_y $part $part_group 16
    set ::tree_gates($part_group) [$instance getName]
    puts [format "clock gate %s at (%.1f, %.1f) drives %d registers" [$instance getName] $gate_x $gate_y [llength $part]]

    # Give the first gate's SRAM gates a short tree of their own, so that the SRAMs are
    # clocked before the registers that their read paths reach.
    if {$copy == 0 && $sram_gates ne {}} {
      build_clock_tree $net $gate_x $gate_y $sram_gates ${part_group}_srams 2
      unset ::tree_tops(${part_group}_srams)
    }
    incr copy
  }

  # Reach the copies over a tree of their own, one buffer to each copy. Hung on the root
  # each, the eight copies' segments loaded it with 43 fF and 96 ps of slew at a far end
  # once routed (top-11).
  if {$copy_clock_pins ne {}} {
    build_clock_tree $root_net $root_x $root_y $copy_clock_pins ${group}_gates 1
    unset ::tree_tops(${group}_gates)
  }
}

# The partition gates hang in pairs, north and south, on longer segments of 50 um, so
# that the partitions' own insertion starts early enough to meet the top's registers.
# Each pair is a tree of its own, balanced on its own after the tree.
foreach side {north south} {
  set pair {}
  foreach iterm $partition_gates {
    lassign [$iterm getAvgXY] found gate_x gate_y
    if {($gate_y / double($units) > $root_y) == ($side eq "north")} {
      lappend pair $iterm
    }
  }
  build_clock_tree $root_net $root_x $root_y $pair parts_$side 2 50.0
}
estimate_parasitics -placement
