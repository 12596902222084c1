# Failing paths by class

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate wires, propagating clocks once a tree stands
set clock_tree_built [expr {![string match 3_* $stage]}]
if {[info exists ::env(CLASSES_SPEF)]} {
  read_spef $::env(CLASSES_SPEF)
} elseif {[string match 5_1* $stage]} {
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built $clock_tree_built
read_sdc $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME)_func.sdc
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Name the class of one path from its start and end pins and its clock skew (capture
# less launch latency): a register path whose launch clock comes over 50 ps late counts
# as a clock skew path
proc pin_cell {pin} {
  if {[$pin is_top_level_port]} {
    return {}
  }
  return [get_property [$pin instance] ref_name]
}

proc path_class {start end skew} {
  set start_cell [pin_cell $start]
  set end_cell [pin_cell $end]
  if {$start_cell eq {} || $end_cell eq {}} {
    return port
  }
  if {[string match ICG* $end_cell]} {
    return clock_gate_enable
  }
  if {[string match fakeram* $start_cell]} {
    return sram_read
  }
  if {[string match fakeram* $end_cell]} {
    return sram_write
  }
  if {$start_cell eq "bpu_part" || $end_cell eq "bpu_part"} {
    return partition_boundary
  }
  if {$skew < -50.0} {
    return clock_skew
  }
  return register
}

# Gather failing endpoints at the slow corner
set ends [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0.0]
set classes [dict create]
set out [open $::env(REPORTS_DIR)/${stage}_path_classes.txt w]
foreach path_end $ends {
  set start_pin [get_property $path_end startpoint]
  set launch [get_property [lindex [get_property $path_end points] 0] arrival]
  set skew [expr {[$path_end target_clk_delay] * 1e12 - $launch}]
  set class [path_class $start_pin [$path_end pin] $skew]
  set slack [expr {[$path_end slack] * 1e12}]
  puts $out [format "%-20s %8.1f %8.1f %s -> %s" $class $slack $skew [get_full_name $start_pin] [get_full_name [$path_end pin]]]
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 0.0]
  }
  lassign [dict get $classes $class] count worst
  if {$slack < $worst} {
    set worst_end($class) [$path_end pin]
  }
  dict set classes $class [list [expr {$count + 1}] [expr {min($worst, $slack)}]]
}
close $out

# Report the worst path of each class
set paths_file $::env(REPORTS_DIR)/${stage}_path_classes.rpt
file delete $paths_file
foreach class [lsort [array names worst_end]] {
  set fp [open $paths_file a]
  puts $fp "class $class"
  close $fp
  report_checks -path_delay max -corner slow -to $worst_end($class) -format full_clock_expanded \
    -fields {slew cap fanout} >> $paths_file
}

# Summarize by class
puts "path classes of $::env(DESIGN_NAME) $stage at the slow corner, period $::env(BPU_PERIOD_PS) ps"
puts [format "worst setup slack %.1f ps, %d failing endpoints" [sta::worst_slack -max -corner slow] [llength $ends]]
dict for {class figures} $classes {
  lassign $figures count worst
  puts [format "class %-20s %6d endpoints, worst %8.1f ps" $class $count $worst]
}
puts "endpoints in $::env(REPORTS_DIR)/${stage}_path_classes.txt"
