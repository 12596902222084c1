# Spacing repair beside the wide clock wires of the routed top: one pass

# flow/common/wide_keepout.py, run on the pass's input DEF, lists the signal nets nearer
# than 72 nm to a wide clock wire on M6 or M7 (ECO_KEEPOUT_NETS) and routing obstructions
# beside the wide wires (ECO_KEEPOUTS). This pass reads the input database
# (ECO_KEEPOUT_INPUT), puts the obstructions in, removes those nets' wires, routes them
# again (an incremental global route, then the detailed router, which keeps 32 nm from an
# obstruction and so puts a neighbour at least a track further out), takes the
# obstructions out and writes the database and DEF named by ECO_KEEPOUT_OUTPUT (.odb,
# .def). As in flow/common/eco_route.tcl, the router can stop with DRT-1231 (a pin
# without an access point): the pass then lists the pins in keepout_no_access.txt, marks
# keepout_route_again and fails, and the next pass removes those pins' nets' wires too.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_KEEPOUT_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc read_lines {path} {
  if {![file exists $path]} {
    error "keep-out: no file $path"
  }
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  return $lines
}

set keepouts {}
foreach line [read_lines $::env(ECO_KEEPOUTS)] {
  if {[llength $line] != 5} {
    error "keep-out: unparsed line: $line"
  }
  lassign $line layer_name x1 y1 x2 y2
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "keep-out: no layer $layer_name"
  }
  lappend keepouts [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
}
if {$keepouts eq {}} {
  error "keep-out: no obstruction listed"
}

set nets {}
foreach name [read_lines $::env(ECO_KEEPOUT_NETS)] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "keep-out: no net $name"
  }
  lappend nets $net
}
set listed $::env(RESULTS_DIR)/keepout_no_access.txt
if {[file exists $listed]} {
  foreach pin_name [read_lines $listed] {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "keep-out: DRT-1231 named $pin_name, whose instance is not in the block"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
      error "keep-out: DRT-1231 named $pin_name, which its instance does not have"
    }
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
}

global_route -start_incremental
set unrouted 0
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "keep-out: [llength $keepouts] obstructions, $unrouted nets unrouted"
global_route -end_incremental

utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_1_keepout_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
} message]
set route_log [utl::teeStringEnd]
if {$failed} {
  set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if {$found ne {}} {
    close [open $::env(RESULTS_DIR)/keepout_route_again w]
    set file [open $listed a]
    foreach {line pin_name} $found {
      puts $file $pin_name
    }
    close $file
    puts "keep-out: detailed route stopped with DRT-1231 on [expr {[llength $found] / 2}] pins, listed in $listed"
  }
  error "keep-out: detailed route failed: $message"
}
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}
puts "keep-out: obstructions removed"
orfs_write_db $::env(ECO_KEEPOUT_OUTPUT).odb
write_def $::env(ECO_KEEPOUT_OUTPUT).def
