# Hand-off views

# The grade's build folder and configuration suffix, as the Makefile sets them from GRADE
GRADE_FOLDER ?= build
GRADE_SUFFIX ?=

# The routed flow's work folder, the top's sign-off variant and sign-off's parasitics
HANDOFF_WORK ?= $(GRADE_FOLDER)/flow_route
TOP_VARIANT ?= keepout
SIGNOFF_OUT ?= $(GRADE_FOLDER)/signoff
HANDOFF_TOP_PARASITICS ?= $(SIGNOFF_OUT)/bpu/parasitics
HANDOFF_PART_PARASITICS ?= $(SIGNOFF_OUT)/bpu_part/parasitics
HANDOFF_OUT ?= $(GRADE_FOLDER)/handoff
HANDOFF_JOBS ?= 4
HANDOFF_SELFTEST_OUT ?= $(GRADE_FOLDER)/handoff_selftest

# The sign-off configurations whose layouts and views are handed off
handoff_args = --work $(HANDOFF_WORK) --top-variant $(TOP_VARIANT) \
	--top-config signoff/bpu$(GRADE_SUFFIX).toml --part-config signoff/bpu_part$(GRADE_SUFFIX).toml \
	--top-parasitics $(HANDOFF_TOP_PARASITICS) --part-parasitics $(HANDOFF_PART_PARASITICS) \
	--out $(HANDOFF_OUT) --jobs $(HANDOFF_JOBS)

.PHONY: handoff handoff-selftest

# Build every view from the routed databases and sign-off's outputs; nothing is rebuilt.
handoff:
	python3 scripts/handoff.py $(handoff_args)

# Read bad SDC files against the views in HANDOFF_OUT.
handoff-selftest:
	python3 scripts/handoff.py --selftest $(handoff_args) --selftest-out $(HANDOFF_SELFTEST_OUT)
