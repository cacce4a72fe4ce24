# ============================================================================
# handoff.mk
# Hand-off set of both levels
# ============================================================================

HANDOFF           ?= $(BUILD)/handoff
HANDOFF_REPORTS   ?= $(HANDOFF)/check

HANDOFF_RELEASE    ?= 1.6
HANDOFF_TOP        ?= $(BUILD)/felis_rtr
HANDOFF_TOP_SPARES ?= flow/felis_rtr/spares.csv
HANDOFF_CORNERS   := slow typical fast
HANDOFF_MODES     := func shift
HANDOFF_LEVELS    := rtr_port felis_rtr
STA               ?= sta

# Worst slacks of the delivered SDC against the project's, in ps
HANDOFF_TOLERANCE ?= 0.1

# ----------------------------------------------------------------------------
# Views and layouts
# ----------------------------------------------------------------------------

# Each pair is the file's name in the set and the built file it copies
HANDOFF_COPIES = rtr_port.gds:$(BUILD)/rtr_port/final.gds \
                 rtr_port.lef:$(BUILD)/rtr_port/final/rtr_port.lef \
                 rtr_port.v:$(BUILD)/rtr_port/final.v \
                 rtr_port.spef:$(BUILD)/rtr_port/final.spef \
                 $(foreach corner,$(HANDOFF_CORNERS),rtr_port_$(corner).lib:$(BUILD)/rtr_port/final/rtr_port_$(corner).lib) \
                 felis_rtr.gds:$(HANDOFF_TOP)/final.gds \
                 felis_rtr.lef:$(HANDOFF_TOP)/views/felis_rtr.lef \
                 felis_rtr.v:$(HANDOFF_TOP)/final.v \
                 felis_rtr.spef:$(HANDOFF_TOP)/final.spef \
                 $(foreach corner,$(HANDOFF_CORNERS),felis_rtr_$(corner).lib:$(HANDOFF_TOP)/views/felis_rtr_$(corner).lib) \
                 $(foreach level,$(HANDOFF_LEVELS),$(level)_pins.csv:flow/$(level)/pins.csv) \
                 rtr_port_spares.csv:flow/rtr_port/spares.csv felis_rtr_spares.csv:$(HANDOFF_TOP_SPARES)

# The built folder of a level of the set
handoff_dir = $(if $(filter felis_rtr,$(1)),$(HANDOFF_TOP),$(BUILD)/$(1))

define handoff_copy
$(HANDOFF)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach pair,$(HANDOFF_COPIES),\
  $(eval $(call handoff_copy,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

# ----------------------------------------------------------------------------
# SDC and its check
# ----------------------------------------------------------------------------

# $(call handoff_sta,LEVEL,MODE,CORNER,CONSTRAINTS,REPORTS,SETTINGS) times
# the routed netlist of one corner in an sta session of its own. The
# session with the project's SDC writes the delivered SDC of its corner,
# and the delivered session reads that SDC alone.
define handoff_sta
mkdir -p $(5)/logs && LEVEL=$(1) HANDOFF_MODE=$(2) VIEW_CORNER=$(3) HANDOFF_CONSTRAINTS=$(4) \
	  BUILD_DIR=$(call handoff_dir,$(1)) HANDOFF_REPORTS=$(5) HANDOFF_SDC=$(HANDOFF)/$(1)_$(2)_$(3).sdc \
	  HANDOFF_REFERENCE=$(HANDOFF_REPORTS)/$(1)_$(2)_$(3)_project.tsv HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) \
	  $(if $(filter felis_rtr,$(1)),BLOCK_LIBS=$(BUILD)/rtr_port/final/rtr_port_$(3).lib) \
	  $(6) $(STA) -no_splash -exit flow/handoff_check.tcl > $(5)/logs/$(4)_$(1)_$(2)_$(3).log 2>&1
endef

HANDOFF_SIGNOFF_SDC = /opt/signoff/sdc.tcl

# A delivered session that finds a difference keeps its report, and the
# summary below fails on it, so that a later make still fails
define handoff_check_rule
$(HANDOFF)/$(1)_$(2)_$(3).sdc $(HANDOFF_REPORTS)/$(1)_$(2)_$(3)_project.tsv &: $(call handoff_dir,$(1))/final.v $(call handoff_dir,$(1))/final.spef \
    $(if $(filter felis_rtr,$(1)),$(BUILD)/rtr_port/final/rtr_port_$(3).lib) $(HANDOFF_SIGNOFF_SDC) \
    $(call stamp,$(if $(filter felis_rtr,$(1)),$(TOP_SDC),$(PORT_SDC)) flow/handoff_check.tcl flow/libraries.tcl)
	rm -f $(HANDOFF)/$(1)_$(2)_$(3).sdc $(HANDOFF_REPORTS)/$(1)_$(2)_$(3)_project.tsv
	$$(call handoff_sta,$(1),$(2),$(3),project,$(HANDOFF_REPORTS)) || \
	  { tail -20 $(HANDOFF_REPORTS)/logs/project_$(1)_$(2)_$(3).log; exit 1; }
	@grep -h "^handoff " $(HANDOFF_REPORTS)/logs/project_$(1)_$(2)_$(3).log

$(HANDOFF_REPORTS)/$(1)_$(2)_$(3)_check.tsv: $(HANDOFF)/$(1)_$(2)_$(3).sdc $(HANDOFF_REPORTS)/$(1)_$(2)_$(3)_project.tsv
	rm -f $$@
	-$$(call handoff_sta,$(1),$(2),$(3),delivered,$(HANDOFF_REPORTS))
	@grep -h "^handoff \|^HANDOFF\|rror" $(HANDOFF_REPORTS)/logs/delivered_$(1)_$(2)_$(3).log
	@test -f $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_check_rule,$(level),$(mode),$(corner))))))

HANDOFF_CHECKS = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_REPORTS)/$(level)_$(mode)_$(corner)_check.tsv)))

# Every comparison must report setup and hold, each within the tolerance
$(HANDOFF)/timing_check.tsv: $(HANDOFF_CHECKS)
	@printf 'level\tmode\tcorner\tcheck\tproject_ps\tdelivered_ps\tdifference_ps\tverdict\n' > $@.part
	@cat $^ >> $@.part
	@for check in $^; do \
	  if [ $$(grep -c "	pass$$" $$check) -ne 2 ] || [ $$(wc -l < $$check) -ne 2 ]; then \
	    echo "handoff: $$check differs from the project's SDC or is incomplete"; failed=1; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "HANDOFF FAIL: SDC timing differs (see $@.part)"; exit 1; fi
	@mv $@.part $@
	@echo "HANDOFF PASS: setup and hold of $(words $^) sessions within $(HANDOFF_TOLERANCE) ps of the project's SDC"

# The delivered SDC with a port's hold budget changed by the kept bad
# input, at the corner and mode whose good run passes hold, must fail hold
HANDOFF_BAD = $(HANDOFF_REPORTS)/bad

test-handoff-check: $(HANDOFF_REPORTS)/rtr_port_func_slow_check.tsv
	@grep -q "^rtr_port	func	slow	hold	.*	pass$$" $< || \
	  { echo "test-handoff-check: the good run fails hold already"; exit 1; }
	rm -f $(HANDOFF_BAD)/rtr_port_func_slow_check.tsv
	-$(call handoff_sta,rtr_port,func,slow,delivered,$(HANDOFF_BAD),HANDOFF_SDC_CHANGES=tests/cases/handoff_port_delay.sdc)
	@grep -h "^handoff " $(HANDOFF_BAD)/logs/delivered_rtr_port_func_slow.log
	@grep -q "^rtr_port	func	slow	hold	.*	FAIL$$" $(HANDOFF_BAD)/rtr_port_func_slow_check.tsv || \
	  { echo "test-handoff-check: the changed port delay was not found"; exit 1; }
	@echo "test-handoff-check: changed port delay rejected"

# ----------------------------------------------------------------------------
# Listing
# ----------------------------------------------------------------------------

# The partition's published clock latency of each corner, with a header
HANDOFF_LATENCY = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/rtr_port_latency_$(corner).tsv)

$(HANDOFF)/rtr_port_latency_%.tsv: $(BUILD)/rtr_port/final/rtr_port_%.lib
	@mkdir -p $(@D)
	printf 'corner\tpublished_ps\twith_bufx4_ps\tregisters\tregister_min_ps\tregister_max_ps\tport_registers\tport_min_ps\tport_max_ps\tsram_pins\tsram_min_ps\tsram_max_ps\n' > $@.part
	awk -v 'OFS=\t' 'NF == 12 && $$1 == "$*" { $$1 = $$1; print; lines++ } END { exit lines != 1 }' \
	  $(BUILD)/rtr_port/reports/clock_latency_$*.txt >> $@.part
	mv $@.part $@

HANDOFF_SDCS  = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
                  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)_$(mode)_$(corner).sdc)))
HANDOFF_FILES = $(foreach pair,$(HANDOFF_COPIES),$(HANDOFF)/$(word 1,$(subst :, ,$(pair)))) $(HANDOFF_SDCS) \
                $(HANDOFF_LATENCY)

# The listing does not wait for the check, so that a set whose SDC check
# fails is still listed
$(HANDOFF)/MANIFEST.tsv: $(HANDOFF_FILES) $(call stamp,scripts/handoff_list.py)
	$(PYTHON) scripts/handoff_list.py --folder $(HANDOFF) --out $@ --release $(HANDOFF_RELEASE) \
	  $(foreach pair,$(HANDOFF_COPIES),--source $(pair)) \
	  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    --source $(level)_$(mode)_$(corner).sdc:$(call handoff_dir,$(level))/final.v))) \
	  $(foreach corner,$(HANDOFF_CORNERS),--source rtr_port_latency_$(corner).tsv:$(BUILD)/rtr_port/reports/clock_latency_$(corner).txt)

HANDOFF_TARGETS = $(HANDOFF)/MANIFEST.tsv $(HANDOFF)/timing_check.tsv
