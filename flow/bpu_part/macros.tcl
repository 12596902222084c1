# bpu_part SRAM placement

# The SRAMs stand in back-to-back pairs, R0 on the left with its pins facing west and
# MY on the right with its pins facing east, so that each pin edge faces a channel.
# Two rows run along the north and south edges with a band between them. The weight
# pairs fill the two western columns and the tagged pair the north of the third,
# nearest the pins, which leaves the south-east corner to the sums and result registers.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($units)}]
set core_bottom [expr {[$core yMin] / double($units)}]
set core_top [expr {[$core yMax] / double($units)}]

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# find the SRAMs
set weights {}
set tagged {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  if {[regexp {u_weights\.g_table\\?\[(\d+)\\?\]} [$inst getName] -> table]} {
    lappend weights [list $table $inst]
  } elseif {[regexp {u_tagged\.g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    lappend tagged [list $bank $inst]
  }
}
if {[llength $weights] != 8 || [llength $tagged] != 2} {
  utl::error FLW 921 "found [llength $weights] weight and [llength $tagged] tagged SRAMs, expected 8 and 2"
}
set weights [lsort -integer -index 0 $weights]
set tagged [lsort -integer -index 0 $tagged]

# columns and rows
set master [[lindex $weights 0 1] getMaster]
set sram_width [expr {[$master getWidth] / double($units)}]
set sram_height [expr {[$master getHeight] / double($units)}]
set pair_width [expr {2 * $sram_width}]
set column_x [list [snap_up [expr {$core_left + $::env(PART_WEST_CHANNEL)}] 0.054]]
lappend column_x [snap_up [expr {[lindex $column_x 0] + $pair_width + $::env(PART_PAIR_CHANNEL)}] 0.054]
lappend column_x [snap_up [expr {[lindex $column_x 1] + $pair_width + $::env(PART_PAIR_CHANNEL)}] 0.054]

# Keep each SRAM's origin on a multiple of 0.048 um so that its M4 pins lie on tracks.
set north_y [snap_down [expr {$core_top - $sram_height}] 0.048]
set south_y [snap_up $core_bottom 0.048]

proc place_pair {left right x y} {
  global sram_width
  place_macro -macro_name [$left getName] -location [list $x $y] -orientation R0
  place_macro -macro_name [$right getName] -location [list [expr {$x + $sram_width}] $y] -orientation MY
  puts "pair [$left getName] [$right getName] at ($x, $y)"
}

# place the pairs
place_pair [lindex $weights 0 1] [lindex $weights 1 1] [lindex $column_x 0] $north_y
place_pair [lindex $weights 2 1] [lindex $weights 3 1] [lindex $column_x 1] $north_y
place_pair [lindex $weights 4 1] [lindex $weights 5 1] [lindex $column_x 0] $south_y
place_pair [lindex $weights 6 1] [lindex $weights 7 1] [lindex $column_x 1] $south_y
place_pair [lindex $tagged 0 1] [lindex $tagged 1 1] [lindex $column_x 2] $north_y

foreach entry [concat $weights $tagged] {
  [lindex $entry 1] setPlacementStatus FIRM
}
