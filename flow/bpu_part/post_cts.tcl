# bpu_part after the clock tree

source $::env(PROJECT_DIR)/flow/bpu_part/clock_slew.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Give each clock gate a buffer of its own at its clock pin. The macro tree's last net
# spans 100 um to five gates, with 68 ps of slew at the slow corner when driven by BUFx16f.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [[$inst findITerm CLK] getAvgXY] found pin_x pin_y
  set name [string map {\\ "" . _ [ _ ] _} [$inst getName]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
    -load_pins [list [get_pins [$inst getName]/CLK]] \
    -location [list [expr {$pin_x / double($units)}] [expr {$pin_y / double($units)}]] \
    -buffer_name ${name}_clkbuf -net_name ${name}_clk
}
estimate_parasitics -placement

# Drive each SRAM clock pin (25 fF) through a buffer at the pin. The largest clock gate
# alone gives about 65 ps of slew there at the slow corner.
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getType] ne "BLOCK"} {
    continue
  }
  set iterm [$sram findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set offset [expr {[$sram getOrient] eq "MY" ? 1.0 : -2.0}]
  set x [expr {$pin_x / double($units) + $offset}]
  set y [expr {$pin_y / double($units) - 0.5}]
  set name [string map {\\ "" . _ [ _ ] _} [$sram getName]]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L \
    -load_pins [list [get_pins [$sram getName]/clk]] -location [list $x $y] \
    -buffer_name ${name}_clkbuf -net_name ${name}_clk
}
estimate_parasitics -placement

# Upsize clock drivers whose loads exceed the slew target at the slow corner. Sign-off
# allows 60 ps at typical, and the slow corner is held to 55 ps to keep the tree well inside it.
set slew_target 55.0
set larger {
  BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L
  ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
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

source $::env(PROJECT_DIR)/flow/common/post_cts.tcl
