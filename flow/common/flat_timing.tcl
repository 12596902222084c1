# Flat timing session

set results $::env(FLAT_RESULTS)
set instances $::env(FLAT_INSTANCES)
set summary [open $results/summary.txt w]
sta::set_thread_count $::env(FLAT_THREADS)

proc record {args} {
  puts $::summary [join $args " "]
  flush $::summary
}

proc elapsed {} {
  return [expr {[clock seconds] - $::begin}]
}

proc step {text} {
  puts "flat_timing: [elapsed] s: $text"
  flush stdout
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

set begin [clock seconds]
record session $::env(FLAT_MODE) $::env(FLAT_CORNER)

# Read the corner's libraries
step "reading [llength $::env(FLAT_LIBERTY)] Liberty files"
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}

# Link the top over the partition netlist
step "linking $::env(FLAT_TOP) over $::env(FLAT_PART)"
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -no_black_boxes $::env(FLAT_TOP)

# Check that every copy is the real partition, not its abstract
foreach instance $instances {
  set cell [get_cells $instance]
  if {[get_property $cell ref_name] ne $::env(FLAT_PART) || ![get_property $cell is_hierarchical]} {
    error "$instance is not a hierarchical instance of $::env(FLAT_PART)"
  }
  set count [llength [get_cells $instance/*]]
  record copy $instance $count
}
set top_cells [get_cells * -filter "is_hierarchical == 0"]
record top_cells [llength $top_cells]
record leaf_cells [sta::network_leaf_instance_count]

# Find sign-off's reference pins
# The port budgets count from the register that sign-off's own timing of the top chose
# for each clock, so that both judge a port from the same edge. Stop here if the flat
# netlist lacks one, before the parasitics take their time.
set references {}
foreach line [split $::env(FLAT_REFERENCES) \n] {
  lassign [split $line \t] clock name
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "reference pin $name of clock $clock (from $::env(FLAT_REFERENCE_SOURCE)) is not in the flat netlist"
  }
  if {![get_property $pin is_register_clock]} {
    error "reference pin $name of clock $clock (from $::env(FLAT_REFERENCE_SOURCE)) is not a register's clock pin"
  }
  dict set references $clock $pin
}
record reference_source $::env(FLAT_REFERENCE_SOURCE)

# Read the joined parasitics of both levels
proc read_parasitics {} {
  read_spef $::env(FLAT_SPEF)
}
step "reading parasitics"
read_parasitics

# Read the mode's constraints with the built tree
set ::clock_tree_built 1
step "reading $::env(FLAT_SDC)"

# Replace the helper's at_mean_arrival each time the SDC sources it
# The helper would choose a register in this session, where the copies' trees and the
# joined parasitics move the mean arrival. Like the helper after the tree is built,
# this one also propagates every clock.
proc flat_at_mean_arrival {clock} {
  set name [get_name [get_clocks $clock]]
  if {![dict exists $::references $name]} {
    error "at_mean_arrival $name: $::env(FLAT_REFERENCE_SOURCE) gives no reference pin for this clock"
  }
  foreach other [all_clocks] {
    if {![get_property $other is_virtual] && ![get_property $other is_propagated]} {
      set_propagated_clock $other
    }
  }
  set pin [dict get $::references $name]
  dict set ::used $name $pin
  return [list -clock $name -reference_pin $pin]
}
proc replace_helper {args} {
  proc ::at_mean_arrival {clock} {
    return [flat_at_mean_arrival $clock]
  }
}
set used {}
trace add execution source leave replace_helper
read_sdc $::env(FLAT_SDC)
trace remove execution source leave replace_helper
dict for {clock pin} $used {
  record reference $clock [get_full_name $pin]
  step "port budgets on $clock from [get_full_name $pin]"
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    error "clock [get_name $clock] is not propagated after the SDC"
  }
}
foreach clock [all_clocks] {
  record clock [get_name $clock] propagated
}

# Free the clock gates' test enable
# OpenSTA passes no rising edge through an ASAP7 clock gate whose test enable is held
# at 1, so in shift every register behind a gate would go untimed. The test enable
# port reaches nothing but the gates' test pins, through buffers, so its case analysis
# is lifted. The test pins are then left without a clock, which the SDC's case
# analysis explains.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
set test_pins [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
set held {}
foreach pin $test_pins {
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    lappend held $pin
  }
}
record gates [llength $gates] [llength $held]
set lifted [open $results/lifted.txt w]
if {[llength $held]} {
  set all_pins [get_pins -hierarchical *]
  set constant {}
  foreach pin $all_pins {
    if {[sta::pin_sim_logic_value $pin] ne "X"} {
      dict set constant [get_full_name $pin] 1
    }
  }
  unset_case_analysis [get_ports $::env(FLAT_TEST_ENABLE)]
  foreach pin $all_pins {
    set name [get_full_name $pin]
    if {![dict exists $constant $name] || [sta::pin_sim_logic_value $pin] ne "X"} {
      continue
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set role $cell/[get_property $pin lib_pin_name]
    if {[string match ICG*/SE $role]} {
      puts $lifted $name
    } elseif {![regexp {^(BUF|INV|HB)[^/]*/(A|Y)$} $role]} {
      error "$::env(FLAT_TEST_ENABLE) reaches $name ($role), so freeing it would change the mode"
    }
  }
  foreach pin $held {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      error "clock gate test pin [get_full_name $pin] is still held at 1"
    }
  }
  record lifted $::env(FLAT_TEST_ENABLE) [llength $held]
}
close $lifted
record lifted_file $results/lifted.txt

# Read the parasitics again because set_load in the SDC follows the first read, and
# OpenSTA times a load set after the SPEF wrongly until the SPEF is read again.
step "reading parasitics again after set_load"
read_parasitics
report_parasitic_annotation -report_unannotated > $results/annotation.txt

# Count unannotated drivers that have loads
# Dangling outputs (clock tree dummy loads, unused ports) have no wire to annotate.
set annotation [open $results/annotation.txt]
set dangling 0
set loaded {}
set partial {}
set kind ""
while {[gets $annotation line] >= 0} {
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
  if {[llength $pin]} {
    set net [$pin net]
  } else {
    set net [get_nets $name]
  }
  if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    lappend loaded $name
  } else {
    incr dangling
  }
}
close $annotation
record unannotated [llength $loaded] [llength $partial] $dangling
foreach name [concat $loaded $partial] {
  record unannotated_driver $name
}

# Group paths by level
set inside_cells {}
foreach instance $instances {
  set cells($instance) [get_cells $instance/*]
  lappend inside_cells {*}$cells($instance)
}
set top_starts [concat $top_cells [all_inputs]]
set top_ends [concat $top_cells [all_outputs]]
set groups {}
foreach instance $instances {
  group_path -name inside_$instance -from $cells($instance) -to $cells($instance)
  lappend groups inside_$instance
}
foreach instance $instances {
  foreach other $instances {
    if {$other ne $instance} {
      group_path -name between_partitions -from $cells($instance) -to $cells($other)
    }
  }
}
group_path -name top_to_partition -from $top_starts -to $inside_cells
group_path -name partition_to_top -from $inside_cells -to $top_ends
group_path -name top_only -from $top_starts -to $top_ends
lappend groups between_partitions top_to_partition partition_to_top top_only

# Time the whole design
# Count each violating endpoint once, since it can end paths of several groups.
step "updating timing"
foreach check {setup hold} side {max min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set violating {}
  foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 10000000 -endpoint_path_count 1] {
    dict set violating [get_full_name [$end pin]] 1
  }
  set count [dict size $violating]
  record total $check [ps $worst] [ps $total] $count
}
step "whole design timed"

# Report each group
set limit $::env(FLAT_PATH_COUNT)
set known [sta::path_group_names]
foreach check {setup hold} side {max min} {
  foreach group $groups {
    set ends {}
    if {$group in $known} {
      set ends [find_timing_paths -path_group $group -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
    }
    set count [llength $ends]
    if {!$count && $group in $known} {
      set ends [find_timing_paths -path_group $group -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }
    if {![llength $ends]} {
      record group $check $group none
      continue
    }
    set total 0.0
    foreach end [lrange $ends 0 [expr {$count - 1}]] {
      set total [expr {$total + [$end slack]}]
    }
    set end [lindex $ends 0]
    set start [[[$end path] start_path] pin]
    record group $check $group [ps [$end slack]] [ps $total] $count [get_full_name $start] [get_full_name [$end pin]]
    report_checks -path_group $group -path_delay $side -group_path_count $limit -endpoint_path_count 1 -format full_clock_expanded -fields {capacitance slew fanout} -digits 1 > $results/$check.$group.rpt
    step "$check $group reported"
  }

  # Catch paths that fall in no level group
  foreach group [sta::path_group_names] {
    if {$group in $groups} {
      continue
    }
    set ends [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends]} {
      set end [lindex $ends 0]
      record unclassified $check [string map {" " _} $group] [ps [$end slack]] [get_full_name [$end pin]]
    }
  }
}
step "groups reported"

# Report the worst setup path through each named pin
foreach name $::env(FLAT_THROUGH) {
  set pin [get_pins $name]
  set ends [find_timing_paths -through $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends]} {
    record through $name [ps [[lindex $ends 0] slack]]
  } else {
    record through $name none
  }
}

# Find endpoints without a constraint
check_setup -verbose -unconstrained_endpoints > $results/unconstrained.txt
record unconstrained_file $results/unconstrained.txt
check_setup -verbose -no_clock -loops -generated_clocks -multiple_clock > $results/setup_checks.txt
record setup_checks_file $results/setup_checks.txt

record seconds [elapsed]
record done
close $summary
step "done"
exit
