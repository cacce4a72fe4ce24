# ============================================================================
# eco2_layout.mk
# ECO 2 stage on release 1.4's routed top
# ============================================================================

ECO2         ?= $(BUILD)/felis_rtr_eco2
ECO2_RELEASE := $(BUILD)/felis_rtr

.PHONY: eco2-check-goals

# ----------------------------------------------------------------------------
# Goals that the project's own scripts measure
# ----------------------------------------------------------------------------

ECO2_FLAT := $(BUILD)/flat_eco2
ECO2_FLAT_SUMMARIES = $(foreach mode,func shift,$(foreach corner,slow fast,$(ECO2_FLAT)/reports/$(corner)_$(mode)_summary.txt))

# Flat setup of at least 10 ps at SS in func and hold met at SS and FF in
# both modes, on the ECO top with release 1.4's partition. The ECO adds no
# cell, so the hold buffers on shift paths are release 1.4's, held to its
# goal.
eco2-check-goals: hold-classes-port hold-classes-top $(call stamp,scripts/check_goals.py signoff/pending)
	$(MAKE) flat-timing FLAT=$(ECO2_FLAT) FLAT_TOP_BUILD=$(ECO2)
	$(PYTHON) scripts/check_goals.py $(addprefix --flat ,$(ECO2_FLAT_SUMMARIES)) \
	  --holds $(POWER_PORT_OUT)/hold_classes.tsv:4 --holds $(POWER_TOP_OUT)/hold_classes.tsv:1 \
	  --flat-setup-min-ps 10 --flat-hold-min-ps 0 --shift-holds-max 3500 --pending signoff/pending
