# Manning-BPU implementation

ROOT := $(abspath .)

# Speed grade: GRADE=800 (the default) or 900, in MHz at the slow corner. The SDCs read
# the period from BPU_PERIOD_PS. Each grade builds in a folder of its own, and the 900 MHz
# grade's sign-off reads its own configurations (signoff/*_900.toml).
GRADE ?= 800
ifeq ($(GRADE),800)
PERIOD_PS := 1250
BUILD := $(ROOT)/build
GRADE_SUFFIX :=
else ifeq ($(GRADE),900)
PERIOD_PS := 1111
BUILD := $(ROOT)/build/grade900
GRADE_SUFFIX := _900
else
$(error GRADE is 800 or 900, not $(GRADE))
endif
export BPU_PERIOD_PS := $(PERIOD_PS)

WORK := $(BUILD)/flow
RESULTS = $(WORK)/results/asap7
SIGNOFF_OUT ?= $(BUILD)/signoff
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
	DESIGN=bpu_part STAGE=3_place PICTURE=$(PICTURES)/bpu_part_placed.png \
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

part-early: part-gp macro-views grade-designs
	signoff run signoff/bpu_part$(GRADE_SUFFIX).toml --early $(RESULTS)/bpu_part/base/3_3_place_gp.odb \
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

# The 800 MHz grade's pictures are the ones in runs/; the 900 MHz grade's stay in its build folder.
PICTURES = $(if $(GRADE_SUFFIX),$(BUILD),$(ROOT)/runs)

top-picture:
	DESIGN=bpu STAGE=3_place PICTURE=$(PICTURES)/bpu_placed.png \
		$(call orfs,bpu) run RUN_SCRIPT=$(ROOT)/flow/common/picture.tcl

top-early: top-synth macro-views grade-designs
	signoff run signoff/bpu$(GRADE_SUFFIX).toml --early $(RESULTS)/bpu/base/1_2_yosys.v \
		--out $(SIGNOFF_OUT)/bpu_early -D work=$(WORK)

# Continuous integration, of the 800 MHz grade only
ci:
	$(if $(GRADE_SUFFIX),$(error CI runs the 800 MHz grade, not GRADE=$(GRADE)))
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
# Each grade signs off its own routed flow with its own configurations, and its outputs
# stay in its build folder: build with signoff/bpu.toml and signoff/bpu_part.toml at
# 800 MHz, build/grade900 with signoff/bpu_900.toml and signoff/bpu_part_900.toml at 900 MHz.
GRADE_FOLDER = $(patsubst $(ROOT)/%,%,$(BUILD))
SIGNOFF_WORK = $(patsubst $(ROOT)/%,%,$(ROUTE_WORK))

# The steps' own make calls take GRADE from MAKEFLAGS.
signoff:
	python3 scripts/ci.py signoff --build $(GRADE_FOLDER)

# Write the 900 MHz grade's design.json and designs/bpu_part.json, with clk at its period,
# where its configurations read them. The 800 MHz grade reads the committed files.
GRADE_DESIGNS = $(if $(GRADE_SUFFIX),$(BUILD)/design.json $(BUILD)/designs/bpu_part.json)
TOP_DESIGN = $(if $(GRADE_SUFFIX),$(GRADE_FOLDER)/design.json,design.json)

grade-designs: $(GRADE_DESIGNS)

$(GRADE_DESIGNS): $(BUILD)/%: % scripts/grade_design.py
	python3 scripts/grade_design.py $< $@ --period-ps $(PERIOD_PS)

# The timing ECO's parasitics runs of flow/route.mk read them too.
$(ECO_PARASITICS): | $(GRADE_DESIGNS)

# RECORD= leaves runs/signoff.csv as it is
RECORD ?= --record

signoff-part: macro-views grade-designs
	signoff run signoff/bpu_part$(GRADE_SUFFIX).toml -D work=$(SIGNOFF_WORK) --out $(SIGNOFF_OUT)/bpu_part $(RECORD)

# The top's flow variant that sign-off reads: the keep-out stage's, after the timing ECO
TOP_VARIANT ?= keepout

signoff-top: macro-views grade-designs
	signoff run signoff/bpu$(GRADE_SUFFIX).toml -D work=$(SIGNOFF_WORK) -D variant=$(TOP_VARIANT) \
		--out $(SIGNOFF_OUT)/bpu $(RECORD)

# The project's own checks, on the grade's sign-off outputs and routed flow
check-x-reset:
	python3 scripts/x_after_reset.py --build $(BUILD)/xreset

check-flat-timing:
	python3 scripts/flat_timing.py --top $(SIGNOFF_OUT)/bpu --part $(SIGNOFF_OUT)/bpu_part \
		--out $(GRADE_FOLDER)/flat_timing

check-scan:
	python3 scripts/scan_shift.py bpu_part --flow $(SIGNOFF_WORK) --work $(GRADE_FOLDER)/scan
	python3 scripts/scan_shift.py bpu --variant $(TOP_VARIANT) --flow $(SIGNOFF_WORK) --work $(GRADE_FOLDER)/scan

check-idle-power: grade-designs
	python3 scripts/idle_power.py --design $(TOP_DESIGN) \
		--top-netlist $(SIGNOFF_OUT)/bpu/layout/final.v --part-netlist $(SIGNOFF_OUT)/bpu_part/layout/final.v \
		--build $(GRADE_FOLDER)/idle_power

check-layout:
	python3 scripts/layout_targets.py \
		--part-odb $(SIGNOFF_WORK)/results/asap7/bpu_part/base/6_final.odb \
		--part-signoff $(SIGNOFF_OUT)/bpu_part \
		--top-odb $(SIGNOFF_WORK)/results/asap7/bpu/$(TOP_VARIANT)/6_final.odb \
		--top-placed-odb $(SIGNOFF_WORK)/results/asap7/bpu/base/3_place.odb \
		--top-signoff $(SIGNOFF_OUT)/bpu \
		--out $(BUILD)/layout_targets

# Layer use of the top's wide clock nets on the routed layout
report-clock-layers:
	LAYERS_ODB=$(SIGNOFF_WORK)/results/asap7/bpu/$(TOP_VARIANT)/6_final.odb \
		LAYERS_OUT=$(BUILD)/clock_layers.csv $(openroad_batch) flow/common/clock_net_layers.tcl

.PHONY: report-clock-layers
.PHONY: signoff grade-designs signoff-part signoff-top check-flat-timing check-scan check-x-reset \
	check-layout check-idle-power

# Hand-off views for chip integration (after make signoff-part and signoff-top)
include flow/handoff.mk
