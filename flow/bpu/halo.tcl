# Routing obstructions on M1 to M4 over the sensor's 3 um halo, after the power grid

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set halo 3.0
set sensors {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "droop_thermal_sensor"} {
    lappend sensors $inst
  }
}
if {[llength $sensors] != 1} {
  utl::error FLW 971 "found [llength $sensors] sensors"
}
set box [[lindex $sensors 0] getBBox]
set margin [expr {int(round($halo * $units))}]
set halo_dbu [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
  [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$halo_dbu
}
puts [format "halo obstructions on M1 to M4: %s um" \
  [lmap value $halo_dbu {format %.3f [expr {$value / double($units)}]}]]
