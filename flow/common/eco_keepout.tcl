# Spacing repair beside the wide clock wires of the routed top

# flow/common/wide_keepout.py, run on the variant's routed DEF, lists routing obstructions
# from 32 to 64 nm beyond each side and end of each wide clock wire on M6 and M7, and
# the signal nets with a wire within reach of one (ECO_KEEPOUTS, ECO_KEEPOUT_NETS). This
# stage puts the obstructions in, removes those nets' wires, routes them again (an
# incremental global route, then the detailed router, which keeps 32 nm from an
# obstruction and so puts a neighbour at least a track further out), takes the
# obstructions out and writes 6_1_fill.odb, whose final report and GDS the flow then makes.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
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

global_route -start_incremental
set unrouted 0
set nets [read_lines $::env(ECO_KEEPOUT_NETS)]
foreach name $nets {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "keep-out: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "keep-out: [llength $keepouts] obstructions, $unrouted nets unrouted"
global_route -end_incremental

# Unlike flow/common/eco_route.tcl, this does not yet route again after DRT-1231 (a pin
# without an access point), on which its first run on r18's 800 MHz layout stopped.
detailed_route -output_drc $::env(REPORTS_DIR)/6_1_keepout_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}
puts "keep-out: obstructions removed"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
