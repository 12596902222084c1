# bpu_part before the clock tree

# Estimate clock wires as M5 (19 ohm/um) in place of the platform's 51 ohm/um, so the
# tree is not over-buffered for wire that is never that resistive.
set_wire_rc -clock -layer M5

# Move each SRAM's clock gate beside the SRAM's clock pin, in the channel that the pin
# faces, and make it LVT like the clock buffers. Placement left some gates 45 um away,
# where the gated net alone had 400 ps of slew at the slow corner.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    set sram [$iterm getInst]
    if {[[$sram getMaster] getType] ne "BLOCK"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set offset [expr {[$sram getOrient] eq "MY" ? 2.0 : -4.0}]
    set x [expr {$pin_x / double($units) + $offset}]
    set y [expr {$pin_y / double($units) - 1.0}]
    replace_cell [$inst getName] ICGx2_ASAP7_75t_L
    place_inst -name [$inst getName] -location [list $x $y] -status PLACED
    puts "clock gate [$inst getName] at ($x, $y) beside [$sram getName]"
  }
}

# legalize the moved gates
detailed_placement

# The tree builder puts the clock gates on a macro tree of their own. Hung on the
# register tree instead, the SRAMs were clocked 45 ps after the flops, and hold repair
# at their inputs ran out of buffers (RSZ-0060). post_cts.tcl buffers the gates instead.
