# Standard-cell power of one testbench window

proc setting {name} {
  return $::env(IDLE_POWER_$name)
}

# read the typical libraries
foreach library [setting LIBERTY] {
  read_liberty $library
}

# read and link the top with its partition netlist
read_verilog [setting TOP_NETLIST]
read_verilog [setting PART_NETLIST]
link_design bpu

# apply the functional constraints
read_sdc [setting SDC]

# annotate the parasitics of each level
set top_spef [setting TOP_SPEF]
if {$top_spef ne ""} {
  read_spef $top_spef
}
set part_spef [setting PART_SPEF]
if {$part_spef ne ""} {
  foreach part [setting PARTS] {
    read_spef -path $part $part_spef
  }
}
report_parasitic_annotation

# annotate the window's activity
read_vcd -scope [setting SCOPE] [setting VCD]
puts "idle_power: annotation begin"
report_activity_annotation
puts "idle_power: annotation end"

# write the reports
set reports [setting REPORTS]
report_power -digits 6 -format json > $reports.design.json

set macros [get_cells -hierarchical -filter "ref_name =~ fakeram* || ref_name == droop_thermal_sensor"]
puts "idle_power: [llength $macros] macro instances"

set leaves [get_cells -hierarchical -filter "ref_name != bpu_part"]
puts "idle_power: [llength $leaves] leaf instances"
report_power -instances $leaves -digits 6 -format json > $reports.cells.json
set types [open $reports.cells.tsv w]
foreach cell $leaves {
  puts $types "[get_full_name $cell]\t[get_property $cell ref_name]"
}
close $types

puts "idle_power: reports written"
