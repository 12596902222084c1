# Floorplan facts

# Write the die, rows, macros, blockages, pins and scan connections of one database
# as JSON, for check_floorplan.py.
read_db $::env(FACTS_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set out [open $::env(FACTS_JSON) w]

proc quote {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc box {rect} {
  global units
  return [format {[%.4f, %.4f, %.4f, %.4f]} [expr {[$rect xMin] / double($units)}] [expr {[$rect yMin] / double($units)}] \
    [expr {[$rect xMax] / double($units)}] [expr {[$rect yMax] / double($units)}]]
}

proc net_name {iterm} {
  if {$iterm eq "NULL"} {
    return null
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return null
  }
  return [quote [$net getName]]
}

# Follow a clock pin back through buffers and clock gates to its port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

puts $out "{"
puts $out "\"die\": [box [$block getDieArea]],"
puts $out "\"core\": [box [$block getCoreArea]],"

# rows
set rows {}
foreach row [$block getRows] {
  lappend rows [box [$row getBBox]]
}
puts $out "\"rows\": \[[join $rows {, }]\],"

# blockages and obstructions
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages "{\"box\": [box [$blockage getBBox]], \"soft\": [expr {[$blockage isSoft] ? "true" : "false"}]}"
}
puts $out "\"blockages\": \[[join $blockages {, }]\],"
set obstructions {}
foreach obstruction [$block getObstructions] {
  set shape [$obstruction getBBox]
  lappend obstructions "{\"layer\": [quote [[$shape getTechLayer] getName]], \"box\": [box $shape]}"
}
puts $out "\"obstructions\": \[[join $obstructions {, }]\],"

# pins
set pins {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend shapes "{\"layer\": [quote [[$shape getTechLayer] getName]], \"box\": [box $shape]}"
    }
  }
  set net [$bterm getNet]
  set net_name [expr {$net eq "NULL" ? "null" : [quote [$net getName]]}]
  lappend pins "{\"name\": [quote [$bterm getName]], \"type\": [quote [$bterm getSigType]], \"net\": $net_name, \"shapes\": \[[join $shapes {, }]\]}"
}
puts $out "\"pins\": \[[join $pins ",\n"]\],"

# instances, with scan and buffer connections
set insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set fields [list "\"name\": [quote [$inst getName]]" "\"master\": [quote $name]" \
    "\"type\": [quote [$master getType]]" "\"orient\": [quote [$inst getOrient]]" \
    "\"status\": [quote [$inst getPlacementStatus]]" "\"box\": [box [$inst getBBox]]"]
  if {[regexp {^(SDF|DFF)} $name]} {
    lappend fields "\"clock\": [quote [clock_port [$inst findITerm CLK]]]" \
      "\"si\": [net_name [$inst findITerm SI]]" "\"se\": [net_name [$inst findITerm SE]]" \
      "\"qn\": [net_name [$inst findITerm QN]]"
  } elseif {[regexp {^(BUF|HB)} $name]} {
    lappend fields "\"a\": [net_name [$inst findITerm A]]" "\"y\": [net_name [$inst findITerm Y]]"
  } elseif {[$master isBlock]} {
    set scan_pins {}
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^scan_(in|out)\[\d+\]$} $pin]} {
        lappend scan_pins "[quote $pin]: [net_name $iterm]"
      }
    }
    lappend fields "\"scan\": {[join $scan_pins {, }]}"
  }
  lappend insts "{[join $fields {, }]}"
}
puts $out "\"insts\": \[[join $insts ",\n"]\]"
puts $out "}"
close $out
puts "facts of $::env(FACTS_ODB) in $::env(FACTS_JSON)"
