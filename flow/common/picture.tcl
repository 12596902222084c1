# Layout picture

# Write the stage as DEF and let KLayout draw it, since the GUI can't write images
# headless on this machine.
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
set def $::env(OBJECTS_DIR)/$::env(STAGE)_picture.def
write_def $def
set lefs [list $::env(TECH_LEF) {*}$::env(SC_LEF)]
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  lappend lefs {*}$::env(ADDITIONAL_LEFS)
}
exec klayout -zz -r $::env(PROJECT_DIR)/flow/common/picture.py \
  -rd source=$def -rd lefs=[join $lefs ,] -rd out=$::env(PICTURE) -rd width=800 >@ stdout 2>@ stderr
puts "picture in $::env(PICTURE)"
