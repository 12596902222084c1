# Timing ECO on the routed database: detailed route and fill

# Route the ECO's globally routed database (flow/common/eco_timing.tcl) in detail, refill
# it and write it as 6_1_fill. The router can stop with DRT-1231 (a pin without an access
# point) on a net that the repair did not touch: the first round of the clean run of
# ea7551d stopped so on a scan enable pin beside new cells. This session then lists the
# pins that the router names in eco_no_access.txt, marks eco_route_again and fails; the
# next session, started by the Makefile (three at most), removes those pins' nets' wires and routes again. Routed again in the
# session that had stopped, the same database kept 1,389 violations, shorts to the supply
# rails among them, after 15 iterations.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_1_eco_grt.odb
set block [ord::get_db_block]

set listed $::env(RESULTS_DIR)/eco_no_access.txt
if {[file exists $listed]} {
  set file [open $listed]
  set pins [split [string trim [read $file]] \n]
  close $file
  set unrouted 0
  foreach pin_name $pins {
    # The router prints the database's name, brackets escaped as the database keeps them
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: DRT-1231 named $pin_name, whose instance is not in the block"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
      error "eco: DRT-1231 named $pin_name, which its instance does not have"
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  puts "eco: [llength $pins] pins listed without an access point; $unrouted of their nets unrouted"
}

utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_1_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
} message]
set route_log [utl::teeStringEnd]
if {$failed} {
  set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if {$found ne {}} {
    close [open $::env(RESULTS_DIR)/eco_route_again w]
    set file [open $listed a]
    foreach {line pin_name} $found {
      puts $file $pin_name
    }
    close $file
    puts "eco: detailed route stopped with DRT-1231 on [expr {[llength $found] / 2}] pins, listed in $listed"
  }
  error "eco: detailed route failed: $message"
}

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
