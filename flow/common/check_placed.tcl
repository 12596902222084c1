# Placed database checks

source $::env(PROJECT_DIR)/flow/common/session.tcl
set stage $::env(STAGE)
set mode $::env(CHECK_MODE)
open_stage $stage.odb [mode_sdc [expr {$mode eq "grid" ? "func" : $mode}]]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# unconstrained endpoints
# The shift mode holds every clock gate's SE at 1, which stops the clock in OpenSTA, so
# only the functional mode is held to this here.
if {$mode eq "func"} {
  check_setup -verbose
}

# macros: placed, inside the core, on the grid, apart, in the planned orientations
set core [$block getCoreArea]
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name $box]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni $::env(MACRO_ORIENTATIONS)} {
    fail "macro $name has orientation [$inst getOrient]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [lindex $macros $i 1]
    set b [lindex $macros $j 1]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [lindex $macros $i 0] and [lindex $macros $j 0] overlap"
    }
  }
}

# supplies: every supply pin on its net, and each grid connected
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 10} {
  fail "[expr {$open_supplies - 10}] more supply pins are open"
}
# Cells are legal only after detailed placement, so the grid itself is checked on the
# floorplan, with its macros and taps.
if {$mode eq "grid"} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail "grid $net: $message"
    }
  }
}

# scan flops
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    fail "flop [$inst getName] is no scan flop"
  }
}

if {$failures > 0} {
  utl::error FLW 941 "$failures placed checks failed on $stage"
}
puts "placed checks passed on $stage ($mode)"
