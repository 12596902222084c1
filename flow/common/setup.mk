# Shared flow settings

export PLATFORM = asap7
export PROJECT_DIR ?= $(realpath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_DIR = $(PROJECT_DIR)/flow
export PLATFORM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
export PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef

# Synthesis
# Map for speed with LVT flops and clock buffers, RVT and SLVT beside them. The stock
# adder map and Yosys's own ABC pass gave slow adder trees at this size.
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_MEMORY_MAX_BITS = 4096

# Timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLOW_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_MACRO_LIBS)
# The typical corner serves only the partition's views, which sign-off reads at TT.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TYPICAL_MACRO_LIBS)
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 0

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/common/post_cts.tcl

# Scan
export SCAN_ENABLE_PORT = scan_en
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan/swap_flops.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/post_global_place.tcl

# Supplies
export POST_RESIZE_TCL = $(FLOW_DIR)/common/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/connect_supplies.tcl
