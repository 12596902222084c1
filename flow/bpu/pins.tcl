# bpu pin placement

# Request, clock and prediction pins on the north edge and update pins on the south
# edge, both within the column. Sensor pins on the west edge and test pins on the east
# edge, both in the plain channel between the partitions.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($units)}]
set die_height [expr {[$die yMax] / double($units)}]
set part_width $::env(PART_WIDTH)
set part_height $::env(PART_HEIGHT)
set column_left [expr {$part_width + 2.0}]
set column_right [expr {$die_width - $part_width - 2.0}]
set channel_bottom [expr {$part_height + 1.0}]
set channel_top [expr {$die_height - $part_height - 1.0}]
set column_middle [expr {($column_left + $column_right) / 2}]

set request [get_ports {req_*}]
set control [get_ports {clk rst_n}]
set prediction [get_ports {pred_*}]
set update [get_ports {upd_*}]
set sensor [get_ports {sensor_*}]
set test [get_ports {scan_en test_mode scan_in* scan_out*}]

# check that every port has a side
set sided 0
foreach group [list $request $control $prediction $update $sensor $test] {
  incr sided [llength $group]
}
set total 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr total
  }
}
if {$sided != $total} {
  utl::error FLW 961 "pin sides hold $sided of $total ports"
}

# north: request west of the clock, prediction east of it
set request_right [expr {$column_left + ($column_right - $column_left) * [llength $request] / double([llength $request] + [llength $prediction] + 2)}]
set_io_pin_constraint -pin_names $request -region [format "top:%.3f-%.3f" $column_left $request_right]
set_io_pin_constraint -pin_names $control -region [format "top:%.3f-%.3f" $request_right [expr {$request_right + 1.0}]]
set_io_pin_constraint -pin_names $prediction -region [format "top:%.3f-%.3f" [expr {$request_right + 1.0}] $column_right]

# south, west and east
# The update port's pins go out in equal groups over the whole column, in name order.
# Left to the pin placer as one group, the update pins crowded into 20 um above their registers,
# and detailed routing kept 72 markers there.
set update_groups 12
set update_names [lsort -dictionary [lmap port $update {get_name $port}]]
set group_size [expr {int(ceil([llength $update_names] / double($update_groups)))}]
set group_width [expr {($column_right - $column_left) / $update_groups}]
for {set group 0} {$group < $update_groups} {incr group} {
  set names [lrange $update_names [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]]
  if {[llength $names] == 0} {
    continue
  }
  set left [expr {$column_left + $group * $group_width}]
  set_io_pin_constraint -pin_names [get_ports $names] \
    -region [format "bottom:%.3f-%.3f" $left [expr {$left + $group_width}]]
}
set_io_pin_constraint -pin_names $sensor -region [format "left:%.3f-%.3f" $channel_bottom $channel_top]
set_io_pin_constraint -pin_names $test -region [format "right:%.3f-%.3f" $channel_bottom $channel_top]

# Two tracks between pins leave the router room for the vias that reach them.
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
