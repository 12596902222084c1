# Trial global route

# Route the placed database globally, without a clock tree, to prove the pin channels
# and the column before the later stages.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set report $::env(REPORTS_DIR)/$::env(STAGE)_trial_congestion.rpt
global_route -congestion_report_file $report -allow_congestion -verbose
set markers 0
set category [[ord::get_db_block] findMarkerCategory "Global route"]
if {$category ne "NULL"} {
  set markers [$category getMarkerCount]
}
puts "trial route of $::env(DESIGN_NAME) $::env(STAGE): $markers congested tiles, report in $report"
