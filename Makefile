# Manning-BPU implementation

ROOT := $(abspath .)
WORK := $(ROOT)/build/flow
RESULTS = $(WORK)/results/asap7
SIGNOFF_OUT ?= $(ROOT)/build/signoff
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4

# The partition's stage whose database gives the top its views. CI stops the
# partition at global placement and writes them from 3_3_place_gp.
ABSTRACT_SOURCE ?= 3_place
VIEWS = $(WORK)/bpu_part/views

# Keep DFFHQx4 and DFFLQx4 out of synthesis because they have no scan twin. The platform sets
# DONT_USE_CELLS itself, so the whole list goes on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

orfs = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(WORK) PROJECT_DIR=$(ROOT) \
	NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"

openroad_batch = openroad -exit -no_init -threads $(THREADS)

.PHONY: all part-synth part-outline part-floorplan part-place part-gp part-grt part-timing \
	part-picture part-abstract part-early top-synth top-outline top-floorplan top-place top-grt \
	top-timing top-picture top-early ci ci-place check-floorplan place clean-part clean-top \
	macro-views

all: part-place top-place

# Partition
part-synth:
	$(call orfs,bpu_part) synth

part-outline: part-synth
	python3 flow/common/outline.py --design bpu_part --work $(WORK) --out $(WORK)/bpu_part/outline.mk

# Start the floorplan again whenever the outline moves.
part-floorplan: part-outline
	if [ $(WORK)/bpu_part/outline.mk -nt $(RESULTS)/bpu_part/base/2_1_floorplan.odb ]; then \
		$(call orfs,bpu_part) clean_floorplan clean_place; fi
	$(call orfs,bpu_part) floorplan

part-place: part-floorplan
	$(call orfs,bpu_part) place
	$(MAKE) part-timing part-picture

part-gp: part-floorplan
	$(call orfs,bpu_part) $(RESULTS)/bpu_part/base/3_3_place_gp.odb

part-timing:
	DESIGN=bpu_part STAGE=3_place $(call orfs,bpu_part) run RUN_SCRIPT=$(ROOT)/flow/common/report_placed.tcl

part-grt:
	DESIGN=bpu_part STAGE=3_place $(call orfs,bpu_part) run RUN_SCRIPT=$(ROOT)/flow/common/trial_route.tcl

part-picture:
	DESIGN=bpu_part STAGE=3_place PICTURE=$(ROOT)/runs/bpu_part_placed.png \
		$(call orfs,bpu_part) run RUN_SCRIPT=$(ROOT)/flow/common/picture.tcl

# Write the partition's views from ABSTRACT_SOURCE, one corner a session.
part-abstract:
	for corner in slow typical fast; do \
		VIEW_CORNER=$$corner VIEW_DIR=$(VIEWS) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) \
			$(call orfs,bpu_part) run RUN_SCRIPT=$(ROOT)/flow/common/abstract.tcl || exit 1; \
	done

# Liberty copies of the SRAMs without power figures, for sign-off's power check
macro-views:
	python3 scripts/macro_power_views.py --out $(ROOT)/build/views \
		$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
		$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib

part-early: part-gp macro-views
	signoff run signoff/bpu_part.toml --early $(RESULTS)/bpu_part/base/3_3_place_gp.odb \
		--out $(SIGNOFF_OUT)/bpu_part_early -D work=$(WORK)

# Top
top-synth: $(VIEWS)/bpu_part.lef
	$(call orfs,bpu) synth

$(VIEWS)/bpu_part.lef:
	$(MAKE) part-floorplan
	$(call orfs,bpu_part) $(RESULTS)/bpu_part/base/$(ABSTRACT_SOURCE).odb
	$(MAKE) part-abstract

top-outline: top-synth
	python3 flow/common/outline.py --design bpu --work $(WORK) --out $(WORK)/bpu/outline.mk

top-floorplan: top-outline
	if [ $(WORK)/bpu/outline.mk -nt $(RESULTS)/bpu/base/2_1_floorplan.odb ]; then \
		$(call orfs,bpu) clean_floorplan clean_place; fi
	$(call orfs,bpu) floorplan

top-place: top-floorplan
	$(call orfs,bpu) place
	$(MAKE) top-timing top-picture

top-timing:
	DESIGN=bpu STAGE=3_place $(call orfs,bpu) run RUN_SCRIPT=$(ROOT)/flow/common/report_placed.tcl

# Route the placed top globally and count the column's vertical wires at these rows (um):
# south pins, beside the chooser, its top edge, the merge rows, the sensor row, the bimodal pair.
DEMAND_ROWS = 20 45 60 75 84 95 105 112 118.848 126 135 150 175 200 225
TRIAL_ITERATIONS ?= 50

top-grt:
	DESIGN=bpu STAGE=3_place TRIAL_MAP_DIR=$(WORK)/trial/bpu TRIAL_ITERATIONS=$(TRIAL_ITERATIONS) \
		$(call orfs,bpu) run RUN_SCRIPT=$(ROOT)/flow/common/trial_route.tcl
	python3 flow/common/route_demand.py --guides $(WORK)/trial/bpu/route.guide \
		--outline $(WORK)/bpu/outline.mk --cuts $(DEMAND_ROWS) --map $(WORK)/trial/bpu/demand.png

top-picture:
	DESIGN=bpu STAGE=3_place PICTURE=$(ROOT)/runs/bpu_placed.png \
		$(call orfs,bpu) run RUN_SCRIPT=$(ROOT)/flow/common/picture.tcl

top-early: top-synth macro-views
	signoff run signoff/bpu.toml --early $(RESULTS)/bpu/base/1_2_yosys.v \
		--out $(SIGNOFF_OUT)/bpu_early -D work=$(WORK)

# Continuous integration
ci:
	ABSTRACT_SOURCE=3_3_place_gp python3 scripts/ci.py

# Run the partition through global placement and hold it to its constraints, macros and supplies.
ci-place: part-gp
	python3 flow/common/ci_check.py --checks 2_floorplan:grid 3_3_place_gp:func 3_3_place_gp:shift -- \
		$(call orfs,bpu_part) run RUN_SCRIPT=$(ROOT)/flow/common/check_placed.tcl

# Hold the partition's placement and the top's floorplan to the floorplan and scan targets.
check-floorplan: part-gp top-floorplan
	python3 flow/common/check_floorplan.py --work $(WORK) --part-stage 3_3_place_gp --top-stage 2_floorplan

place: part-place top-place

clean-part:
	rm -rf $(WORK)/*/asap7/bpu_part $(WORK)/bpu_part

clean-top:
	rm -rf $(WORK)/*/asap7/bpu $(WORK)/bpu

# Clock tree, routing and layout of the partition (after part-place)
include flow/route.mk

# Full sign-off: both levels from a clean checkout to GDS, the sign-off command on
# each, and the project's own checks. A failed step does not stop the later ones.
SIGNOFF_WORK = build/flow_route

signoff:
	python3 scripts/ci.py signoff

# RECORD= leaves runs/signoff.csv as it is
RECORD ?= --record

signoff-part: macro-views
	signoff run signoff/bpu_part.toml -D work=$(SIGNOFF_WORK) --out $(SIGNOFF_OUT)/bpu_part $(RECORD)

# The top's flow variant that sign-off reads: the timing ECO's
TOP_VARIANT ?= eco2

signoff-top: macro-views
	signoff run signoff/bpu.toml -D work=$(SIGNOFF_WORK) -D variant=$(TOP_VARIANT) \
		--out $(SIGNOFF_OUT)/bpu $(RECORD)

check-x-reset:
	python3 scripts/x_after_reset.py

check-flat-timing:
	python3 scripts/flat_timing.py

check-scan:
	python3 scripts/scan_shift.py bpu_part
	python3 scripts/scan_shift.py bpu --variant $(TOP_VARIANT)

check-idle-power:
	python3 scripts/idle_power.py

check-layout:
	python3 scripts/layout_targets.py \
		--top-odb $(SIGNOFF_WORK)/results/asap7/bpu/$(TOP_VARIANT)/6_final.odb \
		--top-placed-odb $(SIGNOFF_WORK)/results/asap7/bpu/base/3_place.odb

.PHONY: signoff signoff-part signoff-top check-flat-timing check-scan check-x-reset check-layout \
	check-idle-power

# Hand-off views for chip integration (after make signoff-part and signoff-top)
include flow/handoff.mk
