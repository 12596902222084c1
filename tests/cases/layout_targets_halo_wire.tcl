# Wire in the sensor halo

# Add a net with an M3 segment from below the halo to 1 um west of the sensor, and a via to M4.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set sensor [[$block findInst $::env(CASE_SENSOR)] getBBox]
set margin [expr {round($::env(CASE_HALO) * $units)}]
set x [expr {[$sensor xMin] - $units}]
set net [odb::dbNet_create $block case_halo_wire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M3] ROUTED
$encoder addPoint $x [expr {[$sensor yMin] - $margin - 2 * $units}]
$encoder addPoint $x [expr {([$sensor yMin] + [$sensor yMax]) / 2}]
$encoder addTechVia [[ord::get_db_tech] findVia VIA34]
$encoder end
puts "added [$net getName] on M3 at x $x"
write_db $::env(CASE_OUT)
