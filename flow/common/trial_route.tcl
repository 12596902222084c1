# Trial global route

# Route the placed database globally, without a clock tree, to prove the pin channels
# and the column before the later stages.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set odb $::env(RESULTS_DIR)/$::env(STAGE).odb
if {[info exists ::env(TRIAL_ODB)]} {
  set odb $::env(TRIAL_ODB)
}
read_db $odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

# Cap the rip-up passes, since a trial only has to show where the overflow lies.
set iterations 50
if {[info exists ::env(TRIAL_ITERATIONS)]} {
  set iterations $::env(TRIAL_ITERATIONS)
}
set report $::env(REPORTS_DIR)/$::env(STAGE)_trial_congestion.rpt

# Keep the guides for flow/common/route_demand.py, which counts the column's wires.
set guide_args {}
if {[info exists ::env(TRIAL_MAP_DIR)]} {
  file mkdir $::env(TRIAL_MAP_DIR)
  set guide_args [list -guide_file $::env(TRIAL_MAP_DIR)/route.guide]
}
global_route -congestion_report_file $report -allow_congestion -verbose -congestion_iterations $iterations {*}$guide_args
set markers 0
set category [[ord::get_db_block] findMarkerCategory "Global route"]
if {$category ne "NULL"} {
  set markers [$category getMarkerCount]
}

puts "trial route of $::env(DESIGN_NAME) $::env(STAGE): $markers congested tiles, report in $report"
