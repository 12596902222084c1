# bpu power grid

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Die grid
# Rails and M5/M6 straps serve the column's cells, M7 straps cross the partitions, and
# the M8/M9 mesh covers the die for the bumps that the integration notes place.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 cuts at 0.34 um and the V8 cuts at 0.114 um, because pdngen's default
# arrays break the deck's via spacing above M6.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Their supply pins are M6 straps, met by the die grid's M7 straps.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells {bpu_part} \
  -orient {R0 MY MX R180} -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_64x256} \
  -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

# Sensor
# Its M7 supply pins take their own M8 straps, joined to the M9 mesh.
define_pdn_grid -name sensor -voltage_domains CORE -macro -cells {droop_thermal_sensor} \
  -orient {R0} -halo {0 0 0 0}
add_pdn_stripe -grid sensor -layer M8 -width 0.8 -spacing 0.8 -pitch 3.2 -offset 0.8
add_pdn_connect -grid sensor -layers {M7 M8}
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch 0.114
