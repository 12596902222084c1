# bpu before the clock tree

# Estimate clock wires as M5 (19 ohm/um) in place of the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# Move each port buffer that drives a clock gate's enable to its pin, and every clock gate
# that drives a macro (a partition or an SRAM) beside the macro's clock pin, outside its
# edge, as an LVT cell like the clock buffers.
source $::env(PROJECT_DIR)/flow/common/clock_tree.tcl
place_enable_buffers_at_ports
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
# gates in two pairs. A gate's SRAM gates take a short tree of their own from the gate,
# so that the SRAMs are clocked before the registers that their read paths reach.
# A register leaf whose loads span more than 45 um (width plus height) is split in two
# leaves under the same node. The five leaves over that span were the five slowest
# register clock pins; routed, clknet_regs_leaf_128 (10 loads in two groups 35 um apart,
# its driver between them) took a 130 um detour on M2 to M4 and gave 66.85 ps at TT in
# sign-off against 60 (runs/bpu_top_run_time.rst). Every other leaf spans at most 38 um.
set leaf_span 45.0
build_clock_tree $root_net $root_x $root_y $registers regs 16 40.0 $leaf_span
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  if {![regexp {^u_(\w+?)_clock_gate} [$gate getName] -> group]} {
    set group gate[incr gate_count]
  }

  # Put the gate at the centre of its loads, as an LVT ICGx3 like the clock buffers, and
  # reach it from the root over repeaters. Beside the root, the update gate's clock came
  # about 320 ps before its registers', too early for its enable from upd_valid.
  lassign [centre_of [net_loads $gated]] gate_x gate_y
  set gate_x [expr {$gate_x / $units}]
  set gate_y [expr {$gate_y / $units}]
  replace_cell [$gate getName] ICGx3_ASAP7_75t_L
  place_inst -name [$gate getName] -location [list $gate_x $gate_y] -status PLACED
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  tree_segment $root_net $root_x $root_y $clock_pin $gate_x $gate_y ${group}_gate
  set gate_registers {}
  set sram_gates {}
  foreach iterm [net_loads $gated] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend sram_gates $iterm
    } else {
      lappend gate_registers $iterm
    }
  }
  # Its tree's segments run to 60 um before a repeater, not 40: the latest quarter of the
  # update gate's leaves hung behind two segment repeaters on a branch of over 80 um,
  # about 35 ps after the median leaf, and the leaf balancing delayed the rest towards
  # them, which took that time from the gate's enable (runs/bpu_top_clock_ndr.rst). Long
  # segments are wide on M6 and M7 (post_cts.tcl).
  build_clock_tree $gated $gate_x $gate_y $gate_registers $group 16 60.0 $leaf_span
  set ::tree_gates($group) [$gate getName]
  if {$sram_gates ne {}} {
    build_clock_tree $gated $gate_x $gate_y $sram_gates ${group}_srams 2
    unset ::tree_tops(${group}_srams)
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
