# Half-height core

# Keep the core's lower half only, which about doubles the utilization.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $middle]
puts "core cut to [$core xMin] [$core yMin] [$core xMax] $middle"
write_db $::env(CASE_OUT)
