# bpu_part after the clock tree

source $::env(PROJECT_DIR)/flow/common/clock_tree.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Drive the clk port's wire with a root buffer at the pin. The port's BUFx2 driver gave
# 121 ps of slew at the slow corner at the register tree's root buffer, over the
# 75 ps clock-path limit.
buffer_clock_ports clk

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
buffer_sram_clock_pins

# Upsize clock drivers whose loads exceed the slew target at the slow corner. Sign-off
# allows 60 ps at typical, and the slow corner is held to 55 ps to keep the tree well inside it.
upsize_clock_drivers 55.0

source $::env(PROJECT_DIR)/flow/common/post_cts.tcl
