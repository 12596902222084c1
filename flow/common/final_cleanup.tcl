# Dangling tie cells

# Remove every tie cell whose net has no other pin. Such a net can carry the name of a
# port that scan stitching moved to a new net, and the written netlist then gives the
# port a second driver.
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set dangling 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      set dangling 0
    }
  }
  if {$dangling} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    puts "removed dangling tie cell [$inst getName]"
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "removed $removed dangling tie cells"
