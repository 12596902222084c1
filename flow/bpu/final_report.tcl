# bpu before the final report

# Give M8 and M9 the extraction rules' resistance, since the platform leaves them at
# zero and the drop analysis stops on the mesh there (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

source $::env(PROJECT_DIR)/flow/common/final_cleanup.tcl
