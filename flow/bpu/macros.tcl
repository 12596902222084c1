# bpu macro placement

# The partitions fill the corners, u_part0 R0 in the north-west, u_part1 MY, u_part2 MX
# and u_part3 R180, so that each one's pin edge faces the column between them. In the
# column, from north to south: the bimodal pair, the sensor at the die centre, and the
# chooser. Each column macro is centred, which leaves channels in front of the
# partitions' pins on both sides.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [expr {[$core xMin] / double($units)}]
set core_right [expr {[$core xMax] / double($units)}]
set core_bottom [expr {[$core yMin] / double($units)}]
set core_top [expr {[$core yMax] / double($units)}]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $units}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $units}]

# Space between the sensor's halo and the SRAMs for the merge tree.
set merge_gap 24.0
set halo 3.0

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc micron_size {inst} {
  global units
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]]
}

# find the macros
set parts {}
set bimodal {}
set chooser {}
set sensor {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "bpu_part" && [regexp {^u_part(\d)$} $name -> rank]} {
    dict set parts $rank $inst
  } elseif {$master eq "fakeram_256x64" && [regexp {g_bimodal\\?\[(\d)\\?\]} $name -> bank]} {
    dict set bimodal $bank $inst
  } elseif {$master eq "fakeram7_64x256"} {
    lappend chooser $inst
  } elseif {$master eq "droop_thermal_sensor"} {
    lappend sensor $inst
  }
}
if {[dict size $parts] != 4 || [dict size $bimodal] != 2 || [llength $chooser] != 1 || [llength $sensor] != 1} {
  utl::error FLW 951 "found [dict size $parts] partitions, [dict size $bimodal] bimodal SRAMs,\
    [llength $chooser] chooser SRAMs and [llength $sensor] sensors"
}

# partitions in the corners
# The partition's pins sit on its own M4 tracks (0.012 um plus multiples of 0.048 um).
# Upright copies keep them on the top's tracks from an origin on a multiple of
# 0.048 um, and mirrored copies from an origin whose top edge lies 0.024 um above one.
lassign [micron_size [dict get $parts 0]] part_width part_height
set east_x [expr {$core_right - $part_width}]
set north_y [snap_down [expr {$core_top - $part_height}] 0.048]
set south_y [expr {[snap_up [expr {$core_bottom + $part_height - 0.024}] 0.048] - $part_height + 0.024}]
place_macro -macro_name [[dict get $parts 0] getName] -location [list $core_left $north_y] -orientation R0
place_macro -macro_name [[dict get $parts 1] getName] -location [list $east_x $north_y] -orientation MY
place_macro -macro_name [[dict get $parts 2] getName] -location [list $core_left $south_y] -orientation MX
place_macro -macro_name [[dict get $parts 3] getName] -location [list $east_x $south_y] -orientation R180
set column_left [expr {$core_left + $part_width}]
set column_right $east_x
puts [format "column %.3f to %.3f um, %.3f um wide" $column_left $column_right [expr {$column_right - $column_left}]]
puts [format "plain channels %.3f um high" [expr {$north_y - $south_y - $part_height}]]

# sensor at the die centre
# Its origin on a multiple of 0.064 um in y puts its M6 pins on tracks.
set sensor [lindex $sensor 0]
lassign [micron_size $sensor] sensor_width sensor_height
set sensor_x [expr {$centre_x - $sensor_width / 2}]
set sensor_y [expr {$centre_y - $sensor_height / 2}]
if {abs($sensor_y - [snap $sensor_y 0.064]) > 1e-6} {
  utl::warn FLW 952 "sensor origin y $sensor_y is off the M6 tracks"
}
place_macro -macro_name [$sensor getName] -location [list $sensor_x $sensor_y] -orientation R0
puts [format "sensor at (%.3f, %.3f), centre (%.3f, %.3f)" $sensor_x $sensor_y $centre_x $centre_y]

# Keep cells out of the halo. Its routing obstructions below M5 come after the power
# grid (halo.tcl).
set halo_box [list [expr {$sensor_x - $halo}] [expr {$sensor_y - $halo}] \
  [expr {$sensor_x + $sensor_width + $halo}] [expr {$sensor_y + $sensor_height + $halo}]]
set halo_dbu [lmap value $halo_box {expr {int(round($value * $units))}}]
set blockage [odb::dbBlockage_create $block {*}$halo_dbu]

# bimodal pair north of the sensor, back to back
lassign [micron_size [dict get $bimodal 0]] sram_width sram_height
set bimodal_x [snap [expr {$centre_x - $sram_width}] 0.054]
set bimodal_y [snap [expr {$sensor_y + $sensor_height + $halo + $merge_gap}] 0.048]
place_macro -macro_name [[dict get $bimodal 0] getName] -location [list $bimodal_x $bimodal_y] -orientation R0
place_macro -macro_name [[dict get $bimodal 1] getName] -location [list [expr {$bimodal_x + $sram_width}] $bimodal_y] -orientation MY
puts [format "bimodal pair at (%.3f, %.3f)" $bimodal_x $bimodal_y]

# chooser south of the sensor, pins facing west
set chooser [lindex $chooser 0]
lassign [micron_size $chooser] chooser_width chooser_height
set chooser_x [snap [expr {$centre_x - $chooser_width / 2}] 0.054]
set chooser_y [snap [expr {$sensor_y - $halo - $merge_gap - $chooser_height}] 0.048]
place_macro -macro_name [$chooser getName] -location [list $chooser_x $chooser_y] -orientation R0
puts [format "chooser at (%.3f, %.3f)" $chooser_x $chooser_y]

foreach inst [concat [dict values $parts] [dict values $bimodal] [list $chooser $sensor]] {
  $inst setPlacementStatus FIRM
}

# Keep logic out of the plain channels between the partitions. The blockages are soft,
# so that the repeaters of the sensor and test wires that cross them can still be
# legalized there.
set channel_bottom [expr {int(round(($south_y + $part_height) * $units))}]
set channel_top [expr {int(round($north_y * $units))}]
set west_channel [odb::dbBlockage_create $block [$core xMin] $channel_bottom [expr {int(round($column_left * $units))}] $channel_top]
set east_channel [odb::dbBlockage_create $block [expr {int(round($column_right * $units))}] $channel_bottom [$core xMax] $channel_top]
$west_channel setSoft
$east_channel setSoft
