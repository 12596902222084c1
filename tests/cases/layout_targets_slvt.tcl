# All cells SLVT

# Swap every RVT and LVT cell to its SLVT twin of the same footprint.
read_db $::env(CASE_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_(R|L)$} $name -> base]} {
    continue
  }
  set twin [$db findMaster ${base}_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"
write_db $::env(CASE_OUT)
