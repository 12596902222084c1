# Cell in the sensor halo

# Move one standard cell 1 um inside the south-west corner of the sensor's halo.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set sensor [[$block findInst $::env(CASE_SENSOR)] getBBox]
set margin [expr {round($::env(CASE_HALO) * $units)}]
set x [expr {[$sensor xMin] - $margin + $units}]
set y [expr {[$sensor yMin] - $margin + $units}]

# Pick the first logic cell
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    break
  }
}
$inst setLocation $x $y
$inst setPlacementStatus PLACED
puts "moved [$inst getName] ([[$inst getMaster] getName]) to $x $y"
write_db $::env(CASE_OUT)
