# Layout facts

# Read the database
read_db $::env(FACTS_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set out [open $::env(FACTS_JSON).part w]

proc quote {text} {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n} $text]\""
}

proc microns {value} {
  global units
  return [format %.4f [expr {$value / double($units)}]]
}

proc box {rect} {
  return "\[[microns [$rect xMin]], [microns [$rect yMin]], [microns [$rect xMax]], [microns [$rect yMax]]\]"
}

proc overlaps {shape area} {
  return [expr {[$shape xMin] < [lindex $area 2] && [lindex $area 0] < [$shape xMax] &&
                [$shape yMin] < [lindex $area 3] && [lindex $area 1] < [$shape yMax]}]
}

puts $out "{"
puts $out "\"odb\": [quote $::env(FACTS_ODB)],"
puts $out "\"part\": [quote $::env(FACTS_PART)],"

# Write the outline, the cells and the wires over the sensor's halo, or else the clock
# arrivals and slews of one corner
if {$::env(FACTS_PART) eq "layout"} {
  puts $out "\"die\": [box [$block getDieArea]],"
  puts $out "\"core\": [box [$block getCoreArea]],"

  # Write the masters in use and every instance
  set masters {}
  set insts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set masters [$master getName] \
      "{\"type\": [quote [$master getType]], \"width\": [microns [$master getWidth]], \"height\": [microns [$master getHeight]]}"
    lappend insts "\[[quote [$inst getName]], [quote [$master getName]], [quote [$inst getPlacementStatus]], [box [$inst getBBox]]\]"
  }
  set entries {}
  dict for {name fields} $masters {
    lappend entries "[quote $name]: $fields"
  }
  puts $out "\"masters\": {[join $entries ",\n"]},"
  puts $out "\"insts\": \[[join $insts ",\n"]\],"

  # Find the sensor and its halo
  set sensor [$block findInst $::env(FACTS_SENSOR)]
  set margin [expr {round($::env(FACTS_HALO) * $units)}]
  if {$sensor eq "NULL"} {
    puts $out "\"sensor\": null,"
    set halo {}
  } else {
    set bbox [$sensor getBBox]
    set halo [list [expr {[$bbox xMin] - $margin}] [expr {[$bbox yMin] - $margin}] \
      [expr {[$bbox xMax] + $margin}] [expr {[$bbox yMax] + $margin}]]
    puts $out "\"sensor\": {\"name\": [quote [$sensor getName]], \"master\": [quote [[$sensor getMaster] getName]], \"box\": [box $bbox]},"
  }

  # Count the routed shapes, and write those over the halo
  set cut_layers {}
  set layer_counts {}
  set routed 0
  set near {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr routed
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          set layer_name [[$shape getTechLayer] getName]
          dict incr layer_counts $layer_name
          if {$halo ne {} && [overlaps $shape $halo]} {
            lappend near "\[[quote [$net getName]], [quote [$net getSigType]], [quote $layer_name], [box $shape]\]"
          }
          continue
        }

        # Split a via into its cut and its two enclosures, kept relative to its lower left
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set via_name [$via getName]
        if {![dict exists $cut_layers $via_name]} {
          set parts {}
          set cut ""
          set left {}
          set bottom {}
          foreach via_box [$via getBoxes] {
            set layer [$via_box getTechLayer]
            if {$layer eq "NULL"} {
              continue
            }
            if {[$layer getType] eq "CUT"} {
              set cut [$layer getName]
            }
            lappend parts [list [$layer getName] [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]
            lappend left [$via_box xMin]
            lappend bottom [$via_box yMin]
          }
          set x0 [tcl::mathfunc::min {*}$left]
          set y0 [tcl::mathfunc::min {*}$bottom]
          set relative {}
          foreach part $parts {
            lassign $part layer_name x1 y1 x2 y2
            lappend relative [list $layer_name [expr {$x1 - $x0}] [expr {$y1 - $y0}] [expr {$x2 - $x0}] [expr {$y2 - $y0}]]
          }
          dict set cut_layers $via_name [list $cut $relative]
        }
        lassign [dict get $cut_layers $via_name] cut relative
        dict incr layer_counts $cut
        if {$halo eq {} || ![overlaps $shape $halo]} {
          continue
        }
        foreach part $relative {
          lassign $part layer_name x1 y1 x2 y2
          set part_box [list [expr {[$shape xMin] + $x1}] [expr {[$shape yMin] + $y1}] \
            [expr {[$shape xMin] + $x2}] [expr {[$shape yMin] + $y2}]]
          if {[lindex $part_box 0] < [lindex $halo 2] && [lindex $halo 0] < [lindex $part_box 2] &&
              [lindex $part_box 1] < [lindex $halo 3] && [lindex $halo 1] < [lindex $part_box 3]} {
            set micron_box "\[[join [lmap value $part_box {microns $value}] {, }]\]"
            lappend near "\[[quote [$net getName]], [quote [$net getSigType]], [quote $layer_name], $micron_box\]"
          }
        }
      }
    }
  }
  set entries {}
  dict for {name count} $layer_counts {
    lappend entries "[quote $name]: $count"
  }
  puts $out "\"routed_nets\": $routed,"
  puts $out "\"wire_shapes\": {[join $entries {, }]},"
  puts $out "\"halo_shapes\": \[[join $near ",\n"]\]"
} else {
  # Read the corner's libraries, the constraints and the extracted parasitics
  foreach library $::env(FACTS_LIBERTY) {
    read_liberty $library
  }
  set ::clock_tree_built 1
  read_sdc $::env(FACTS_SDC)
  read_spef $::env(FACTS_SPEF)
  set_propagated_clock [all_clocks]
  set time_scale [sta::unit_scale time]
  with_output_to_variable slack {
    report_worst_slack -max
    report_worst_slack -min
  }
  puts $out "\"corner\": [quote $::env(FACTS_CORNER)],"
  puts $out "\"sdc\": [quote $::env(FACTS_SDC)],"
  puts $out "\"spef\": [quote $::env(FACTS_SPEF)],"

  # List the drivers without parasitics, with their load count
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set missing {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set term [$block findITerm $name]
    if {$term eq "NULL"} {
      set term [$block findBTerm $name]
    }
    set loads null
    if {$term ne "NULL"} {
      set net [$term getNet]
      set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
    lappend missing "\[[quote $name], $loads\]"
  }
  puts $out "\"annotation\": [quote $annotation],"
  puts $out "\"unannotated\": \[[join $missing {, }]\],"

  # Write the clocks
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks "{\"name\": [quote [get_name $clock]], \"period_ps\": [expr {[$clock period] * 1e12}]}"
  }
  puts $out "\"clocks\": \[[join $clocks {, }]\],"

  # Collect the sinks: register clock pins and the clock pins of macros
  set sinks [all_registers -clock_pins]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      dict set blocks [[$inst getMaster] getName] 1
    }
  }
  foreach master [dict keys $blocks] {
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $master" *]] {
      if {[get_property $pin direction] eq "input" && [sta::is_clock $pin] && $pin ni $sinks} {
        lappend sinks $pin
      }
    }
  }

  # Take each sink's active edge from its clock-to-output or check arcs, rise if it has none
  set arrivals {}
  foreach pin $sinks {
    set vertex [lindex [$pin vertices] 0]
    set edges {}
    set arcs [$vertex out_edge_iterator]
    while {[$arcs has_next]} {
      set edge [$arcs next]
      if {[$edge role] in {"Reg Clk to Q" "Latch En to Q" setup hold}} {
        lappend edges [[lindex [$edge timing_arcs] 0] from_edge_name]
      }
    }
    $arcs finish
    set edges [lsort -unique $edges]
    if {$edges eq {}} {
      set edges rise
    }

    # Keep the earliest and latest latency of each clock, from the clock's source edge
    set found {}
    foreach edge $edges {
      foreach side {min max} {
        set iterator [$vertex path_iterator $edge $side]
        while {[$iterator has_next]} {
          set found_path [$iterator next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (\S+)\)} [$found_path tag] -> clock mark kind]} {
            continue
          }
          set source [expr {$mark eq "^" ? "rise" : "fall"}]
          set latency [expr {([$found_path arrival] - [[sta::find_clock $clock] time $source]) * 1e12}]
          set key [list $clock $edge $kind]
          if {![dict exists $found $key $side]} {
            dict set found $key $side $latency
          } elseif {$side eq "min"} {
            dict set found $key $side [expr {min($latency, [dict get $found $key $side])}]
          } else {
            dict set found $key $side [expr {max($latency, [dict get $found $key $side])}]
          }
        }
        $iterator finish
      }
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    dict for {key times} $found {
      lassign $key clock edge kind
      set early [expr {[dict exists $times min] ? [format %.3f [dict get $times min]] : "null"}]
      set late [expr {[dict exists $times max] ? [format %.3f [dict get $times max]] : "null"}]
      lappend arrivals "\[[quote [get_full_name $pin]], [quote $cell], [quote $clock], [quote $edge], [quote $kind], $early, $late\]"
    }
    if {$found eq {}} {
      lappend arrivals "\[[quote [get_full_name $pin]], [quote $cell], null, null, null, null, null\]"
    }
  }
  puts $out "\"sinks\": \[[join $arrivals ",\n"]\],"

  # Trace the clock network from each clock's sources over wire and cell arcs, whatever the
  # case analysis, so that a pin left out of the analysis' own clock network is still read
  set traced {}
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set traced $source 1
      lappend queue $source
    }
  }
  while {$queue ne {}} {
    set pin [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach vertex [$pin vertices] {
      set arcs [$vertex out_edge_iterator]
      while {[$arcs has_next]} {
        set edge [$arcs next]
        if {[$edge role] in {wire combinational "tristate enable" "tristate disable"}} {
          set next [$edge to_pin]
          if {![dict exists $traced $next]} {
            dict set traced $next 1
            lappend queue $next
          }
        }
      }
      $arcs finish
    }
  }

  # Write the slew of every pin in either set, and which set holds it
  set network {}
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} {
      dict set network $pin 1
    }
  }
  set slews {}
  foreach pin [lsort -unique [concat [dict keys $network] [dict keys $traced]]] {
    if {[$pin is_top_level_port]} {
      set cell "(port)"
    } else {
      set cell [get_property [$pin instance] ref_name]
    }
    set slew [get_property $pin slew_max]
    set slew [expr {$slew eq "" ? "null" : [format %.3f [expr {$slew * $time_scale * 1e12}]]}]
    lappend slews "\[[quote [get_full_name $pin]], [quote $cell], $slew, [quote [get_property $pin direction]], \
      [dict exists $network $pin], [dict exists $traced $pin]\]"
  }
  puts $out "\"time_unit_ps\": [expr {$time_scale * 1e12}],"
  puts $out "\"clock_pins\": \[[join $slews ",\n"]\]"
}
puts $out "}"
close $out
file rename -force $::env(FACTS_JSON).part $::env(FACTS_JSON)
puts "layout_facts: wrote $::env(FACTS_JSON)"
