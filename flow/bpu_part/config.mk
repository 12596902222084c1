# bpu_part settings

export DESIGN_NAME = bpu_part
export DESIGN_NICKNAME = bpu_part
include $(dir $(DESIGN_CONFIG))/../common/setup.mk

# Sources
export VERILOG_FILES = $(PROJECT_DIR)/rtl/bpu_pkg.sv \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/bpu_part*.sv)) \
                       $(PROJECT_DIR)/rtl/bpu_sram_256x64.sv \
                       $(PROJECT_DIR)/rtl/bpu_clock_gate.sv
export SDC_FILE = $(FLOW_DIR)/bpu_part/flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_LEF)/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_LIB)/fakeram_256x64.lib
export SLOW_MACRO_LIBS = $(PLATFORM_LIB)/fakeram_256x64.lib
export FAST_MACRO_LIBS = $(PLATFORM_LIB)/fakeram_256x64.lib
export TYPICAL_MACRO_LIBS = $(PLATFORM_LIB)/fakeram_256x64.lib

# Floorplan
# The outline comes from the synthesized area (make part-outline).
-include $(WORK_HOME)/bpu_part/outline.mk
export FOOTPRINT_TCL = $(FLOW_DIR)/bpu_part/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/bpu_part/macros.tcl
export PDN_TCL = $(FLOW_DIR)/bpu_part/pdn.tcl
export MACRO_ORIENTATIONS = R0 MY
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
# The placement stage places the pins again, so it reads the same regions first.
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/bpu_part/pins.tcl
export PLACE_DENSITY = 0.62

# Scan
# Four chains on clk, scan_in[j] to scan_out[j].
export SCAN_CHAINS = clk 0 clk 1 clk 2 clk 3
