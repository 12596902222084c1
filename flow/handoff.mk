# Hand-off views

# The routed flow's work folder, the top's sign-off variant and sign-off's parasitics
HANDOFF_WORK ?= build/flow_route
TOP_VARIANT ?= eco2
SIGNOFF_OUT ?= build/signoff
HANDOFF_TOP_PARASITICS ?= $(SIGNOFF_OUT)/bpu/parasitics
HANDOFF_PART_PARASITICS ?= $(SIGNOFF_OUT)/bpu_part/parasitics
HANDOFF_OUT ?= build/handoff
HANDOFF_JOBS ?= 4
HANDOFF_SELFTEST_OUT ?= build/handoff_selftest

handoff_args = --work $(HANDOFF_WORK) --top-variant $(TOP_VARIANT) \
	--top-parasitics $(HANDOFF_TOP_PARASITICS) --part-parasitics $(HANDOFF_PART_PARASITICS) \
	--out $(HANDOFF_OUT) --jobs $(HANDOFF_JOBS)

.PHONY: handoff handoff-selftest

# Build every view from the routed databases and sign-off's outputs; nothing is rebuilt.
handoff:
	python3 scripts/handoff.py $(handoff_args)

# Read bad SDC files against the views in HANDOFF_OUT.
handoff-selftest:
	python3 scripts/handoff.py --selftest $(handoff_args) --selftest-out $(HANDOFF_SELFTEST_OUT)
