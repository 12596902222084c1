# bpu power grid

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Die grid
# Rails and M5/M6 straps serve the column's cells and M7 straps cross the column. The
# M8/M9 mesh covers the die, with its M9 straps 2.7 um either side of each bump column
# of scripts/bump_plan.py (columns 21.6 um off the die centre, on a 43.2 um pitch).
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0

# Set the M9 straps from the die centre
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($units)}]
set centre_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2.0 / $units}]
set m9_offset [expr {fmod($centre_x - 21.6 - 2.7 - $core_x, 10.8)}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset [format %.3f $m9_offset]

# Connect the layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 cuts at 0.34 um and the V8 cuts at 0.114 um, because pdngen's default
# arrays break the deck's via spacing above M6.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Find the centre line of the partition's supply pins
set part [[ord::get_db] findMaster bpu_part]
if {$part eq "NULL"} {
  utl::error FLW 961 "no bpu_part master in the database"
}
set pin_left {}
set pin_right {}
foreach mterm [$part getMTerms] {
  if {[$mterm getSigType] ne "POWER"} { continue }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend pin_left [$box xMin]
      lappend pin_right [$box xMax]
    }
  }
}
if {$pin_left eq ""} {
  utl::error FLW 962 "bpu_part has no power pin shapes"
}
set pin_centre [expr {([tcl::mathfunc::min {*}$pin_left] + [tcl::mathfunc::max {*}$pin_right]) / 2.0 / $units}]

# Partitions
# Their supply pins are M6 straps, met by M7 straps of their own that replace the die
# grid's over them. Sign-off draws a partition's current from the middle of each pin
# strap, so a VSS and VDD pair straddles that line in every orientation.
set part_offset [expr {fmod($pin_centre - (0.544 + 0.096) / 2, 5.4)}]
define_pdn_grid -name partition -voltage_domains CORE -macro -cells {bpu_part} \
  -orient {R0 MY MX R180} -halo {0 0 0 0}
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 \
  -offset [format %.3f $part_offset]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partition -layers {M7 M8}

# SRAMs
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_64x256} \
  -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

# Sensor
# Its M7 supply pins take their own M8 straps, joined to the M9 mesh. Keep the die grid's
# straps 1 um clear of its west edge, because an M6 strap that ends just in front of the
# signal pins leaves the pins under it with no way in.
define_pdn_grid -name sensor -voltage_domains CORE -macro -cells {droop_thermal_sensor} \
  -orient {R0} -halo {1.0 0 0 0}
add_pdn_stripe -grid sensor -layer M8 -width 0.8 -spacing 0.8 -pitch 3.2 -offset 0.8
add_pdn_connect -grid sensor -layers {M7 M8}
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch 0.114
