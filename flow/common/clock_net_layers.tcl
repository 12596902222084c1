# Layer use of the wide clock nets

read_db $::env(LAYERS_ODB)
set block [ord::get_db_block]

# Find the nets that carry the wide clock rule
set names {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_3w2s"} {
    lappend names [$net getName]
  }
}
if {$names eq {}} {
  utl::error FLW 990 "no net carries the rule clock_3w2s in $::env(LAYERS_ODB)"
}

# Report each net's routed length by layer
set table $::env(LAYERS_OUT)
report_wire_length -net $names -detailed_route -verbose -file $table

# Sum the layers over the nets
set fields {}
set totals [dict create]
set longest {}
set file [open $table]
while {[gets $file line] >= 0} {
  if {[string match "tool *" $line]} {
    set fields [lrange $line 5 end]
    continue
  }
  set lengths [lrange $line 5 end]
  if {[llength $lengths] != [llength $fields]} {
    utl::error FLW 991 "unparsed line in $table: $line"
  }
  foreach field $fields length $lengths {
    if {![dict exists $totals $field]} {
      dict set totals $field 0.0
    }
    dict set totals $field [expr {[dict get $totals $field] + $length}]
  }
  lappend longest [list [lindex $line 1] [lindex $line 2] $lengths]
}
close $file
if {[llength $longest] != [llength $names]} {
  utl::error FLW 992 "$table lists [llength $longest] of [llength $names] nets"
}

# Print the totals and the five longest nets
puts "wide clock nets: [llength $names]"
foreach field $fields {
  if {[dict get $totals $field] > 0} {
    puts [format "  %-6s %8.1f um" [string map {_wl {}} $field] [dict get $totals $field]]
  }
}
foreach entry [lrange [lsort -real -decreasing -index 1 $longest] 0 4] {
  lassign $entry name total lengths
  set parts {}
  foreach field $fields length $lengths {
    if {$length > 0.5} {
      lappend parts [format "%s %.1f" [string map {_wl {}} $field] $length]
    }
  }
  puts [format "  %-28s %6.1f um: %s" $name $total [join $parts ", "]]
}
