# Wider die

# Widen the die by 2 um, which puts the top 0.5% off 3:2.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set wider [expr {[$die xMax] + 2 * [$block getDbUnitsPerMicron]}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] $wider [$die yMax]]
puts "die widened to $wider"
write_db $::env(CASE_OUT)
