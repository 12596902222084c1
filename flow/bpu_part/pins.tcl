# bpu_part pin placement

# Every signal pin lies on the east edge, which faces the top's column in each of the
# four placements. From north to south: lookups, which the top's index registers drive
# from the far end of the column, then clock and reset, update commands from the
# registers beside the partition, test, and the results, which leave at the end nearest
# the die centre.

# Keep every pin on M4. With pins on two horizontal layers, no offset puts the mirrored
# copies' pins on both layers' tracks at the top (the M4 and M6 pitches differ in parity).
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_bottom [expr {[$die yMin] / double($units)}]
set die_top [expr {[$die yMax] / double($units)}]
set margin 2.0

set groups [list \
  [get_ports {lookup_*}] \
  [get_ports {clk rst_n}] \
  [get_ports {update_valid update_weight_* update_taken* update_tag* update_alloc*}] \
  [get_ports {scan_en test_mode scan_in* scan_out* update_credit}] \
  [get_ports {result_*}]]

# check that every port has a group
set grouped 0
foreach group $groups {
  incr grouped [llength $group]
}
set total 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr total
  }
}
if {$grouped != $total} {
  utl::error FLW 931 "pin groups hold $grouped of $total ports"
}

# Keep the results within the last 16 um of the edge, nearest the die centre. Spread
# over a share by count, they lay beside the top's column SRAMs, and their wires to
# the merge logic overflowed the strips beside those SRAMs.
set result_length 16.0
set results [lindex $groups end]

# share the rest of the edge by pin count
set span [expr {$die_top - $die_bottom - 2 * $margin - $result_length}]
set others [expr {$total - [llength $results]}]
set top [expr {$die_top - $margin}]
foreach group [lrange $groups 0 end-1] {
  set length [expr {$span * [llength $group] / double($others)}]
  set bottom [expr {$top - $length}]
  set_io_pin_constraint -pin_names $group -region [format "right:%.3f-%.3f" $bottom $top]
  set top $bottom
}
set_io_pin_constraint -pin_names $results -region [format "right:%.3f-%.3f" [expr {$die_bottom + $margin}] $top]

place_pins -hor_layers {M4} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks
