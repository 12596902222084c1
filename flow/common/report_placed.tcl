# Placed timing and area

source $::env(PROJECT_DIR)/flow/common/session.tcl
set stage $::env(STAGE)
open_stage $stage.odb [mode_sdc func]
estimate_parasitics -placement
set report_file $::env(REPORTS_DIR)/${stage}_func.rpt

# slack at each corner
set setup [sta::worst_slack -max -corner slow]
set total [sta::total_negative_slack -max -corner slow]
set hold [sta::worst_slack -min -corner fast]

# cells by threshold voltage
set block [ord::get_db_block]
set counts [dict create L 0 R 0 SL 0]
set cells 0
set area 0
set flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "BLOCK"} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    dict incr counts $vt
  }
  if {[string match SDF* $name]} {
    incr flops
  } elseif {[string match DFF* $name]} {
    incr plain_flops
  }
}
set units [$block getDbUnitsPerMicron]
set area [expr {$area / double($units * $units)}]
set slvt [expr {100.0 * [dict get $counts SL] / $cells}]

# worst paths
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $report_file
report_checks -path_delay min -corner fast -group_path_count 5 >> $report_file
report_design_area

puts [format "placed %s %s: setup %.1f ps, tns %.1f ps, hold %.1f ps, %d cells, %.1f um2, slvt %.1f%%, scan flops %d, plain flops %d" \
  $::env(DESIGN_NAME) $stage $setup $total $hold $cells $area $slvt $flops $plain_flops]
puts "worst paths in $report_file"
