# Session procedures

# Open a stage's database with both corners and the given constraints.
proc open_stage {odb sdc} {
  source $::env(SCRIPTS_DIR)/util.tcl
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$odb
  read_sdc $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Return the file of a level's constraints in one mode.
proc mode_sdc {mode} {
  return $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME)_$mode.sdc
}
