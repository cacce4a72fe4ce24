# ============================================================================
# eco2.mk
# ECO 2 of the top level: patched sources and synthesis
# ============================================================================

# Release 1.4's sources stay as they are, so that make still rebuilds and
# signs off release 1.4 and the locked bench still runs on it. The ECO's
# RTL, model and bench changes are one patch, applied to a copy whose
# design file names the copied files.
ECO2        := $(BUILD)/felis_rtr_eco2
ECO2_SRC    := $(BUILD)/eco2/src
ECO2_PATCH  := eco/felis_rtr_eco2.patch
ECO2_DESIGN := $(ECO2_SRC)/design.json

ECO2_SOURCES := $(TOP_RTL) design.json $(shell $(PYTHON) scripts/design_files.py --bench design.json) \
                tb/reset_read_tb.sv tb/netlist_dut.svh $(ECO2_PATCH) eco/eco2.mk

.PHONY: eco2-source eco2-synth ci-function-eco2

eco2-source: $(ECO2_DESIGN)
eco2-synth:  $(ECO2)/synth/synth.v

$(ECO2_DESIGN): $(call stamp,$(ECO2_SOURCES))
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r rtl tb model design.json $(ECO2_SRC)/
	patch -p1 -s -F0 -d $(ECO2_SRC) < $(ECO2_PATCH)
	sed -i 's,"\(rtl\|tb\|model\)/,"$(ECO2_SRC)/\1/,' $@
	@echo "eco2: $(ECO2_PATCH) applied in $(ECO2_SRC)"

# ----------------------------------------------------------------------------
# Patched RTL, synthesized as the release top
# ----------------------------------------------------------------------------

# The same script, constraints and partition view as the release top, so
# that the ECO's files.synth differs from release 1.4's by the patch alone
$(ECO2)/synth/synth.v: $(ECO2_DESIGN) $(call stamp,$(TOP_SDC)) $(call stamp,tools/synth.tcl) $(PORT_VIEWS)
	$(call synthesize,felis_rtr,constraints/felis_rtr_func.sdc,$$($(PYTHON) scripts/design_files.py $(ECO2_DESIGN)),rtr_port,$(PORT_SLOW_LIB))

# ----------------------------------------------------------------------------
# Function checks
# ----------------------------------------------------------------------------

# Lock, design, bench, coverage and mutants of the ECO's configuration, on
# the patched copy
ci-function-eco2: $(ECO2_DESIGN)
	signoff run signoff/felis_rtr_eco2.toml --only lock,design,bench,coverage,mutants -j 4 \
	  --out $(BUILD)/signoff/felis_rtr_eco2.function
