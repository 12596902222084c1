# bpu settings

export DESIGN_NAME = bpu
export DESIGN_NICKNAME = bpu
include $(dir $(DESIGN_CONFIG))/../common/setup.mk

# Sources
# The partition and the sensor are read as macros, from their Liberty views.
export VERILOG_FILES = $(PROJECT_DIR)/rtl/bpu_pkg.sv \
                       $(filter-out $(PROJECT_DIR)/rtl/bpu_part% $(PROJECT_DIR)/rtl/bpu_pkg.sv, \
                         $(sort $(wildcard $(PROJECT_DIR)/rtl/bpu*.sv)))
export SDC_FILE = $(FLOW_DIR)/bpu/flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# Macros
# make signoff places the top on the routed partition's views, so that the layout and
# its sign-off read one LEF.
PART_VIEWS ?= $(WORK_HOME)/bpu_part/views
export ADDITIONAL_LEFS = $(PLATFORM_LEF)/fakeram_256x64.lef \
                         $(PLATFORM_LEF)/fakeram7_64x256.lef \
                         $(PROJECT_DIR)/views/droop_thermal_sensor.lef \
                         $(PART_VIEWS)/bpu_part.lef
export ADDITIONAL_LIBS = $(PLATFORM_LIB)/fakeram_256x64.lib \
                         $(PLATFORM_LIB)/fakeram7_64x256.lib \
                         $(PROJECT_DIR)/views/droop_thermal_sensor_ss.lib \
                         $(PART_VIEWS)/bpu_part_slow.lib
export SLOW_MACRO_LIBS = $(PLATFORM_LIB)/fakeram_256x64.lib \
                         $(PLATFORM_LIB)/fakeram7_64x256.lib \
                         $(PROJECT_DIR)/views/droop_thermal_sensor_ss.lib \
                         $(PART_VIEWS)/bpu_part_slow.lib
export FAST_MACRO_LIBS = $(PLATFORM_LIB)/fakeram_256x64.lib \
                         $(PLATFORM_LIB)/fakeram7_64x256.lib \
                         $(PROJECT_DIR)/views/droop_thermal_sensor_ff.lib \
                         $(PART_VIEWS)/bpu_part_fast.lib

# The partition registers' mean clock insertion at the slow corner, written with its views;
# the top's tree adds it to each partition pin's arrival when it balances the trees.
-include $(PART_VIEWS)/bpu_part_clock.mk

# Floorplan
# The outline comes from the partition's outline (make top-outline).
-include $(WORK_HOME)/bpu/outline.mk
export FOOTPRINT_TCL = $(FLOW_DIR)/bpu/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/bpu/macros.tcl
export PDN_TCL = $(FLOW_DIR)/bpu/pdn.tcl
# The halo's routing obstructions come after the grid, since the grid generator trims a
# rail that passes within a spacing of an obstruction, and the row just above the halo
# then had no supply rail over the halo's width.
export POST_PDN_TCL = $(FLOW_DIR)/bpu/halo.tcl
export MACRO_ORIENTATIONS = R0 MY MX R180
# Cut the rows 3 um around every macro, so that the sensor's halo holds no row and its
# blockage no endcap.
export MACRO_ROWS_HALO_X = 3.0
export MACRO_ROWS_HALO_Y = 3.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# The placement stage places the pins again, so it reads the same regions first.
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/bpu/pins.tcl
export PLACE_DENSITY = 0.62

# Scan
# Chains 0 to 15 run through the partitions, each behind a segment of top flops, and
# chains 16 to 18 hold top flops only, so that the 19 chains on clk share their flops.
# Chain 19 takes the sensor_clk flops. The list stays on one line, because
# flow/common/check_floorplan.py reads each setting from a single line.
export SCAN_CHAINS = clk 0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 clk 8 clk 9 clk 10 clk 11 clk 12 clk 13 clk 14 clk 15 clk 16 clk 17 clk 18 sensor_clk 19
export SCAN_MACRO_CHAIN_LENGTH = bpu_part 439
