# Partition clock tree, routing and layout

ROOT ?= $(abspath .)
FLOW_HOME ?= /opt/orfs/flow
DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

BUILD ?= $(ROOT)/build
ROUTE_WORK := $(BUILD)/flow_route
# The clock tree, routing and ECO stages run alone in make signoff, so they take 14 of
# the machine's 15 cores. Their results do not depend on the count: the partition's
# 6_final.odb came out byte for byte the same at 7 and at 8 threads, and the top's
# 4_cts.odb and 5_1_grt.odb at 3 and 8, its 5_2_route.odb at 6 and 8
# (runs/bpu_top_run_time.rst).
ROUTE_THREADS ?= 14
PLACED = $(BUILD)/flow/results/asap7/bpu_part/base
ROUTED = $(ROUTE_WORK)/results/asap7/bpu_part/base

# Settings beyond setup.mk and config.mk, for these stages only
# Clock buffers in LVT like the flops, and tree hooks of the partition's own. The platform
# has no metal fill rules (FILL_CONFIG), so USE_FILL stays off and rows get filler cells only.
ROUTE_SETTINGS = \
	PRE_CTS_TCL=$(ROOT)/flow/bpu_part/cts.tcl \
	POST_CTS_TCL=$(ROOT)/flow/bpu_part/post_cts.tcl \
	PRE_FINAL_REPORT_TCL=$(ROOT)/flow/common/final_cleanup.tcl \
	CTS_BUF_LIST="BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L" \
	CTS_CLUSTER_SIZE=16 \
	CTS_CLUSTER_DIAMETER=30

orfs_route = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	DESIGN_CONFIG=$(ROOT)/flow/bpu_part/config.mk WORK_HOME=$(ROUTE_WORK) PROJECT_DIR=$(ROOT) \
	NUM_CORES=$(ROUTE_THREADS) DONT_USE_CELLS="$(DONT_USE)" $(ROUTE_SETTINGS)

.PHONY: part-route-seed part-cts part-route-global part-route part-final part-route-report part-views

# Start from the placed partition of the main flow, copied once.
part-route-seed: $(ROUTED)/3_place.odb

$(ROUTED)/3_place.odb:
	mkdir -p $(ROUTED) $(ROUTE_WORK)/bpu_part $(ROUTE_WORK)/records
	cp -p $(PLACED)/1_2_yosys.v $(PLACED)/1_2_yosys.sdc $(PLACED)/1_synth.sdc \
		$(PLACED)/2_floorplan.sdc $(PLACED)/3_place.sdc $(PLACED)/mem.json $(ROUTED)/
	cp -p $(BUILD)/flow/bpu_part/outline.mk $(ROUTE_WORK)/bpu_part/
	cp -p $(PLACED)/3_place.odb $(ROUTED)/

part-cts: $(ROUTED)/4_cts.odb

$(ROUTED)/4_cts.odb: $(ROUTED)/3_place.odb $(ROOT)/flow/bpu_part/cts.tcl $(ROOT)/flow/bpu_part/post_cts.tcl
	$(orfs_route) do-cts

part-route-global: $(ROUTED)/5_1_grt.odb

$(ROUTED)/5_1_grt.odb: $(ROUTED)/4_cts.odb
	$(orfs_route) do-5_1_grt
	STAGE=5_1_grt $(orfs_route) run RUN_SCRIPT=$(ROOT)/flow/common/route_report.tcl

part-route: $(ROUTED)/5_route.odb

$(ROUTED)/5_route.odb: $(ROUTED)/5_1_grt.odb
	$(orfs_route) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

part-final: $(ROUTED)/6_final.gds

$(ROUTED)/6_final.gds: $(ROUTED)/5_route.odb
	$(orfs_route) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(orfs_route) do-gds

# Report slack at both corners, clock slew and global route overflow of a stage.
ROUTE_STAGE ?= 6_final

part-route-report:
	STAGE=$(ROUTE_STAGE) $(orfs_route) run RUN_SCRIPT=$(ROOT)/flow/common/route_report.tcl

# Write the routed partition's views, one corner a session, for the top's clock tree and
# routing and for its sign-off.
ROUTED_VIEWS = $(ROUTE_WORK)/bpu_part/views

part-views: $(ROUTED_VIEWS)/bpu_part_fast.lib

$(ROUTED_VIEWS)/bpu_part_fast.lib: $(ROUTED)/6_final.gds $(ROOT)/flow/common/abstract.tcl
	for corner in slow typical fast; do \
		VIEW_CORNER=$$corner VIEW_DIR=$(ROUTED_VIEWS) ABSTRACT_SOURCE=6_final \
			$(orfs_route) run RUN_SCRIPT=$(ROOT)/flow/common/abstract.tcl || exit 1; \
	done

# Clock tree, routing and layout of the top (after top-place and part-views)
TOP_PLACED = $(BUILD)/flow/results/asap7/bpu/base
TOP_ROUTED = $(ROUTE_WORK)/results/asap7/bpu/base

# The flow's repair after global routing runs (SKIP_INCREMENTAL_REPAIR stays 0): with the
# update pins spread over the column it took setup from -186.8 to -0.9 ps and hold at the
# fast corner from -8.8 to +13.9 ps on the global-route estimate, with no overflow.
TOP_ROUTE_SETTINGS = \
	PRE_CTS_TCL=$(ROOT)/flow/bpu/cts.tcl \
	POST_CTS_TCL=$(ROOT)/flow/bpu/post_cts.tcl \
	PRE_FINAL_REPORT_TCL=$(ROOT)/flow/bpu/final_report.tcl \
	PRE_GLOBAL_ROUTE_TCL=$(ROOT)/flow/bpu/clock_layers.tcl \
	ADDITIONAL_GDS=$(ROUTED)/6_final.gds \
	GDS_ALLOW_EMPTY="fakeram.*|droop_thermal_sensor" \
	GLOBAL_ROUTE_ARGS="-congestion_iterations 15 -congestion_report_iter_step 5 -allow_congestion -verbose" \
	DETAILED_ROUTE_END_ITERATION=15 \
	CTS_ARGS="$(TOP_CTS_ARGS)"

# clk's trees are built by flow/bpu/cts.tcl, so the tree builder only takes sensor_clk
TOP_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -clk_nets sensor_clk \
	-distance_between_buffers 40 -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
	-buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

orfs_top_route = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	DESIGN_CONFIG=$(ROOT)/flow/bpu/config.mk WORK_HOME=$(ROUTE_WORK) PROJECT_DIR=$(ROOT) \
	NUM_CORES=$(ROUTE_THREADS) DONT_USE_CELLS="$(DONT_USE)" $(TOP_ROUTE_SETTINGS)

.PHONY: top-route-seed top-cts top-route-global top-route top-final top-route-report top-routed-picture top-eco

top-route-seed: $(TOP_ROUTED)/3_place.odb

$(TOP_ROUTED)/3_place.odb:
	mkdir -p $(TOP_ROUTED) $(ROUTE_WORK)/bpu
	cp -p $(TOP_PLACED)/1_2_yosys.v $(TOP_PLACED)/1_2_yosys.sdc $(TOP_PLACED)/1_synth.sdc \
		$(TOP_PLACED)/2_floorplan.sdc $(TOP_PLACED)/3_place.sdc $(TOP_PLACED)/mem.json $(TOP_ROUTED)/
	cp -p $(BUILD)/flow/bpu/outline.mk $(ROUTE_WORK)/bpu/
	cp -p $(TOP_PLACED)/3_place.odb $(TOP_ROUTED)/

top-cts: $(TOP_ROUTED)/4_cts.odb

$(TOP_ROUTED)/4_cts.odb: $(TOP_ROUTED)/3_place.odb $(ROUTED_VIEWS)/bpu_part_fast.lib \
		$(ROOT)/flow/bpu/cts.tcl $(ROOT)/flow/bpu/post_cts.tcl
	$(orfs_top_route) do-cts

top-route-global: $(TOP_ROUTED)/5_1_grt.odb

$(TOP_ROUTED)/5_1_grt.odb: $(TOP_ROUTED)/4_cts.odb $(ROOT)/flow/bpu/clock_layers.tcl
	$(orfs_top_route) do-5_1_grt
	STAGE=5_1_grt $(orfs_top_route) run RUN_SCRIPT=$(ROOT)/flow/common/route_report.tcl

top-route: $(TOP_ROUTED)/5_route.odb

$(TOP_ROUTED)/5_route.odb: $(TOP_ROUTED)/5_1_grt.odb
	$(orfs_top_route) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-final: $(TOP_ROUTED)/6_final.gds

$(TOP_ROUTED)/6_final.gds: $(TOP_ROUTED)/5_route.odb $(ROUTED)/6_final.gds
	$(orfs_top_route) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(orfs_top_route) do-gds

top-route-report:
	STAGE=$(ROUTE_STAGE) $(orfs_top_route) run RUN_SCRIPT=$(ROOT)/flow/common/route_report.tcl


# The routed top's picture in runs/, from the flow's final routing image (ImageMagick)
TOP_VARIANT ?= keepout

top-routed-picture:
	convert $(ROUTE_WORK)/reports/asap7/bpu/$(TOP_VARIANT)/final_routing.webp.png -resize 800x \
		$(ROOT)/runs/bpu_routed.png

# Timing ECO on the routed top in up to three rounds, each a flow variant of its own
# (flow/common/eco_timing.tcl): eco from base, eco2 from eco and eco3 from eco2. Each
# round reads sign-off's parasitics of the variant before it, extracted by the sign-off
# command alone (--only parasitics). A later round sees the round before's new nets as
# routed, which that round could only estimate. The second and third rounds repair only a
# layout that misses the round's targets, and otherwise copy it. The keep-out stage below
# follows eco3, and sign-off judges its variant, keepout.
SIGNOFF_OUT ?= $(BUILD)/signoff
TOP_RESULTS = $(ROUTE_WORK)/results/asap7/bpu
KEEPOUT = $(TOP_RESULTS)/keepout
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 10

.PHONY: top-base-parasitics top-eco-parasitics top-eco1

top-base-parasitics: $(SIGNOFF_OUT)/bpu_base/parasitics/FF.spef
top-eco-parasitics: $(SIGNOFF_OUT)/bpu_eco/parasitics/FF.spef

ECO_PARASITICS = $(SIGNOFF_OUT)/bpu_base/parasitics/FF.spef $(SIGNOFF_OUT)/bpu_eco/parasitics/FF.spef \
	$(SIGNOFF_OUT)/bpu_eco2/parasitics/FF.spef

$(ECO_PARASITICS): $(SIGNOFF_OUT)/bpu_%/parasitics/FF.spef: $(TOP_RESULTS)/%/6_final.gds
	signoff run signoff/bpu$(GRADE_SUFFIX).toml --only parasitics -D work=$(ROUTE_WORK) -D variant=$* \
		--out $(SIGNOFF_OUT)/bpu_$*

# Run one round: copy the routed database of the variant before, repair it, and make its
# final report and GDS. With ECO_ONLY_IF_MISSED=1 (the second round) a layout that meets
# the round's targets is left as it is, and the round copies the layout, final report and
# GDS of the variant before.
TOP_REPORTS = $(ROUTE_WORK)/reports/asap7/bpu
TOP_FINAL_FILES = 6_1_fill.odb 6_1_fill.sdc 6_1_merged.gds 6_final.def 6_final.gds 6_final.odb \
	6_final.sdc 6_final.spef 6_final.v

define eco_round
	mkdir -p $(TOP_RESULTS)/$(2)
	rm -f $(TOP_RESULTS)/$(2)/eco_nothing_to_repair
	cp -p $(addprefix $(TOP_RESULTS)/$(1)/,1_2_yosys.v 1_synth.sdc 5_route.sdc 6_final.odb 6_final.sdc) \
		$(TOP_RESULTS)/$(2)/
	ECO_SPEF_DIR=$(SIGNOFF_OUT)/bpu_$(1)/parasitics ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
		ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_ONLY_IF_MISSED=$(3) \
		$(orfs_top_route) FLOW_VARIANT=$(2) run RUN_SCRIPT=$(ROOT)/flow/common/eco_timing.tcl
	if test -e $(TOP_RESULTS)/$(2)/eco_nothing_to_repair; then \
		cp -p $(addprefix $(TOP_RESULTS)/$(1)/,$(TOP_FINAL_FILES)) $(TOP_RESULTS)/$(2)/ && \
		rm -rf $(TOP_REPORTS)/$(2) && cp -rp $(TOP_REPORTS)/$(1) $(TOP_REPORTS)/$(2); \
	else \
		rm -f $(TOP_RESULTS)/$(2)/eco_no_access.txt; \
		for attempt in 1 2 3; do \
			rm -f $(TOP_RESULTS)/$(2)/eco_route_again; \
			$(orfs_top_route) FLOW_VARIANT=$(2) RUN_LOG_NAME_STEM=eco_route_$$attempt \
				run RUN_SCRIPT=$(ROOT)/flow/common/eco_route.tcl && break; \
			test -e $(TOP_RESULTS)/$(2)/eco_route_again -a $$attempt -lt 3 || exit 1; \
		done; \
		$(orfs_top_route) FLOW_VARIANT=$(2) do-6_final.sdc do-6_report && \
		$(orfs_top_route) FLOW_VARIANT=$(2) do-gds; \
	fi
endef

top-eco1: $(TOP_RESULTS)/eco/6_final.gds
top-eco: $(KEEPOUT)/6_final.gds

$(TOP_RESULTS)/eco/6_final.gds: $(TOP_RESULTS)/base/6_final.gds $(SIGNOFF_OUT)/bpu_base/parasitics/FF.spef \
		$(ROOT)/flow/common/eco_timing.tcl $(ROOT)/flow/common/eco_route.tcl
	$(call eco_round,base,eco,0)

$(TOP_RESULTS)/eco2/6_final.gds: $(TOP_RESULTS)/eco/6_final.gds $(SIGNOFF_OUT)/bpu_eco/parasitics/FF.spef \
		$(ROOT)/flow/common/eco_timing.tcl $(ROOT)/flow/common/eco_route.tcl
	$(call eco_round,eco,eco2,1)

$(TOP_RESULTS)/eco3/6_final.gds: $(TOP_RESULTS)/eco2/6_final.gds $(SIGNOFF_OUT)/bpu_eco2/parasitics/FF.spef \
		$(ROOT)/flow/common/eco_timing.tcl $(ROOT)/flow/common/eco_route.tcl
	$(call eco_round,eco2,eco3,1)

# The keep-out stage on the last round's layout (make top-keepout, part of make top-eco):
# up to three passes, each listing from the DEF before it the signal nets nearer than
# 72 nm to a wide clock wire and obstructions beside those wires
# (flow/common/wide_keepout.py) and routing those nets again with the obstructions in
# (flow/common/eco_keepout.tcl); a pass that lists no net ends it, and a pass stopped by
# DRT-1231 is routed again with the named pins' nets (three times at most). Then the
# flow's final report and GDS, as flow variant keepout, which sign-off judges.
TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

.PHONY: top-keepout
top-keepout: $(KEEPOUT)/6_final.gds

$(KEEPOUT)/6_final.gds: $(TOP_RESULTS)/eco3/6_final.gds $(ROOT)/flow/common/eco_keepout.tcl \
		$(ROOT)/flow/common/wide_keepout.py
	rm -rf $(KEEPOUT)
	mkdir -p $(KEEPOUT)
	cp -p $(addprefix $(TOP_RESULTS)/eco3/,1_2_yosys.v 1_synth.sdc 5_route.sdc 6_final.sdc) $(KEEPOUT)/
	cp -p $(TOP_RESULTS)/eco3/6_final.odb $(KEEPOUT)/keepout_0.odb
	cp -p $(TOP_RESULTS)/eco3/6_final.def $(KEEPOUT)/keepout_0.def
	pass=0; stops=0; \
	while true; do \
		python3 $(ROOT)/flow/common/wide_keepout.py --lef $(TECH_LEF) $(KEEPOUT)/keepout_$$pass.def \
			$(KEEPOUT)/keepouts_$$pass.txt $(KEEPOUT)/keepout_nets_$$pass.txt || exit 1; \
		test -s $(KEEPOUT)/keepout_nets_$$pass.txt -a $$pass -lt 3 || break; \
		rm -f $(KEEPOUT)/keepout_route_again; \
		if ECO_KEEPOUT_INPUT=$(KEEPOUT)/keepout_$$pass.odb ECO_KEEPOUT_OUTPUT=$(KEEPOUT)/keepout_$$((pass + 1)) \
			ECO_KEEPOUTS=$(KEEPOUT)/keepouts_$$pass.txt ECO_KEEPOUT_NETS=$(KEEPOUT)/keepout_nets_$$pass.txt \
			$(orfs_top_route) FLOW_VARIANT=keepout RUN_LOG_NAME_STEM=keepout_$${pass}_$$stops run \
			RUN_SCRIPT=$(ROOT)/flow/common/eco_keepout.tcl; then \
			pass=$$((pass + 1)); rm -f $(KEEPOUT)/keepout_no_access.txt; \
		else \
			stops=$$((stops + 1)); \
			test -e $(KEEPOUT)/keepout_route_again -a $$stops -lt 3 || exit 1; \
		fi; \
	done; \
	echo "keep-out: $$pass passes"; \
	cp -p $(KEEPOUT)/keepout_$$pass.odb $(KEEPOUT)/6_1_fill.odb
	cp -p $(KEEPOUT)/6_final.sdc $(KEEPOUT)/6_1_fill.sdc
	$(orfs_top_route) FLOW_VARIANT=keepout do-6_final.sdc do-6_report
	$(orfs_top_route) FLOW_VARIANT=keepout do-gds
