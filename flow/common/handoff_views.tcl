# Hand-off view session

set step $::env(HANDOFF_STEP)
set summary [open $::env(HANDOFF_SUMMARY) w]
set begin [clock seconds]

proc record {args} {
  puts $::summary [join $args " "]
  flush $::summary
}

proc say {text} {
  puts "handoff: [expr {[clock seconds] - $::begin}] s: $text"
  flush stdout
}

record session $step $::env(HANDOFF_DESIGN) $::env(HANDOFF_CORNER)

# Read the corner's libraries
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
say "read [llength $::env(HANDOFF_LIBERTY)] Liberty files"

# Read back a written netlist and SDC
# Every object that the SDC names must be found in the netlist, so the SDC written
# again from this session matches the first one.
if {$step eq "readback"} {
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $::env(HANDOFF_DESIGN)
  say "linked $::env(HANDOFF_NETLIST)"
  read_sdc $::env(HANDOFF_SDC)
  say "read $::env(HANDOFF_SDC)"
  write_sdc -no_timestamp $::env(HANDOFF_OUT)
  record wrote $::env(HANDOFF_OUT)
  record done
  close $summary
  exit
}

# Open the routed layout with the corner's parasitics
read_db $::env(HANDOFF_ODB)
say "read $::env(HANDOFF_ODB)"
read_spef $::env(HANDOFF_SPEF)
say "read $::env(HANDOFF_SPEF)"

# Count the drivers that the parasitics leave out
# A driver without loads (a spare output, a clock tree dummy) has no wire to annotate.
set annotation $::env(HANDOFF_SUMMARY).annotation
report_parasitic_annotation -report_unannotated > $annotation
set handle [open $annotation]
set kind ""
set loaded {}
set partial {}
set dangling 0
while {[gets $handle line] >= 0} {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> part]} {
    set kind [expr {$part eq "" ? "whole" : "partial"}]
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  if {$kind eq "partial"} {
    lappend partial $name
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [$pin net] : [get_nets -quiet $name]}]
  if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    lappend loaded $name
  } else {
    incr dangling
  }
}
close $handle
record annotation [llength $loaded] [llength $partial] $dangling
foreach name [concat $loaded $partial] {
  record unannotated $name
}

# Read the constraints with the built tree
# The port budgets measure the mean clock arrival only when ::clock_tree_built is set.
set ::clock_tree_built 1
if {$step eq "liberty"} {
  # Leave the driving cell out of the timing model, which write_timing_model would
  # otherwise count into every arc. The partition's constraints skip it under
  # SDC_NO_DRIVER, and the top's set it regardless, so the command is held here.
  set ::env(SDC_NO_DRIVER) 1
  rename set_driving_cell handoff_set_driving_cell
  proc set_driving_cell {args} {
    incr ::dropped_drivers
  }
  set ::dropped_drivers 0
  read_sdc $::env(HANDOFF_SDC)
  rename set_driving_cell {}
  rename handoff_set_driving_cell set_driving_cell
  record dropped_drivers $::dropped_drivers
} else {
  read_sdc $::env(HANDOFF_SDC)
}
set_propagated_clock [all_clocks]
say "read $::env(HANDOFF_SDC)"
foreach {key pin} [array get ::clock_arrival::chosen] {
  record reference [lindex [split $key ,] 0] [get_full_name $pin]
}

# Write the mode's constraints as loaded
write_sdc -no_timestamp $::env(HANDOFF_OUT_SDC)
record wrote $::env(HANDOFF_OUT_SDC)

# Write the timing model of one corner
if {$step eq "liberty"} {
  write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_OUT)
  record wrote $::env(HANDOFF_OUT)
  say "wrote $::env(HANDOFF_OUT)"
}

# Write the abstract, as the partition's views do
if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
  record wrote $::env(HANDOFF_LEF)
  say "wrote $::env(HANDOFF_LEF)"
}

# Write the netlist without physical-only cells, as the flow's 6_final.v leaves them out
if {[info exists ::env(HANDOFF_NETLIST)]} {
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set type [$master getType]
      set signals [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] {$term getSigType}] {POWER|GROUND}]
      if {[regexp {^(COVER|RING|PAD_SPACER|CORE_FEEDTHROUGH|CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} $type]
          || (![llength $signals] && ![llength [get_lib_cells -quiet */[$master getName]]])} {
        lappend physical [$master getName]
      }
    }
  }
  record physical_only [llength $physical]
  write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
  record wrote $::env(HANDOFF_NETLIST)
  say "wrote $::env(HANDOFF_NETLIST)"
}

record seconds [expr {[clock seconds] - $begin}]
record done
close $summary
exit
