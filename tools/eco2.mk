# ============================================================================
# eco2.mk
# ECO 2 bench runs in Verilator and poppy
# ============================================================================

# The patched bench on the patched RTL: every run of the patched design
# file at each seed of REGRESS_SEEDS, at both core periods, in the three
# modes of the release regression, and the first reads after each reset
ECO2_REGRESS := $(REGRESS)/eco2

.PHONY: eco2-bench eco2-reset-read test-eco2-bench

$(ECO2_REGRESS)/obj/bench: $(ECO2_DESIGN) $(call stamp,tools/regress.mk tools/eco2.mk $(REGRESS_MACROS))
	$(call regress_build,$(ECO2_REGRESS),$(ECO2_DESIGN))

eco2-bench: $(addprefix eco2-bench-,$(REGRESS_PERIODS))
	@cat $(foreach period,$(REGRESS_PERIODS),$(foreach mode,$(REGRESS_MODES),$(REGRESS)/eco2-$(period)/$(mode).txt)) \
	  | grep "^regress eco2-[0-9.]* [a-z-]*: "

eco2-bench-%: $(ECO2_REGRESS)/obj/bench $(call stamp,tools/regress.py $(REGRESS_SEEDS))
	$(call regress_rtl,eco2-$*,$(ECO2_DESIGN),$*,$(ECO2_REGRESS))

eco2-reset-read: $(ECO2_DESIGN) $(call stamp,tools/regress.mk tools/eco2.mk)
	@rm -rf $(RESET_READ)/eco2 && mkdir -p $(RESET_READ)/eco2
	printf '%s\n' $(REGRESS_MACROS) $$($(PYTHON) scripts/design_files.py $(ECO2_DESIGN)) $(ECO2_SRC)/tb/reset_read_tb.sv \
	  > $(RESET_READ)/eco2/files.f
	@$(foreach case,$(RESET_READ_CASES),$(foreach seed,$(RESET_READ_SEEDS),$(call reset_read_run,$(RESET_READ)/eco2,$(case),$(seed));))
	@cat $(RESET_READ)/eco2/verdicts.txt
	@runs=$$(( $(words $(RESET_READ_CASES)) * $(words $(RESET_READ_SEEDS)) )); \
	  test $$(grep -c ": PASS" $(RESET_READ)/eco2/verdicts.txt) -eq $$runs -a $$(wc -l < $(RESET_READ)/eco2/verdicts.txt) -eq $$runs \
	  || (echo "eco2-reset-read: a case failed or did not run"; exit 1)
	@echo "eco2-reset-read: every case passed at every seed"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Each bad register block must fail the regs run of the patched bench in
# every named part of its ignored-write checks (parts apart by ';'):
# release 1.4's block, and the patched one with each fault of tests/cases.
ECO2_FAULTS := $(REGRESS)/eco2_fault

# $(call eco2_fault,NAME,PARTS[,RTL]): RTL is the folder copied before the
# fault's patch, the patched copy's by default
define eco2_fault
	@rm -rf $(ECO2_FAULTS)/$(1) && mkdir -p $(ECO2_FAULTS)/$(1)
	cp -r $(or $(3),$(ECO2_SRC)/rtl) $(ECO2_FAULTS)/$(1)/rtl
	$(if $(wildcard tests/cases/eco2_$(1).patch),cd $(ECO2_FAULTS)/$(1) && patch -s -p1 -F0 < $(CURDIR)/tests/cases/eco2_$(1).patch)
	sed 's,"$(ECO2_SRC)/rtl/,"$(ECO2_FAULTS)/$(1)/rtl/,' $(ECO2_DESIGN) > $(ECO2_FAULTS)/$(1)/design.json
	printf '%s\n' $(call regress_files,$(ECO2_FAULTS)/$(1)/design.json) > $(ECO2_FAULTS)/$(1)/files.f
	$(POPPY) sim -f $(ECO2_FAULTS)/$(1)/files.f --top felis_rtr_tb --seed 11 +test=regs \
	  +period_ns=$(CORE_PERIOD_NS) > $(ECO2_FAULTS)/$(1)/regs.log 2>&1 || true
	@grep -q "^BENCH FAIL" $(ECO2_FAULTS)/$(1)/regs.log || (echo "test-eco2-bench: $(1) passed the regs run"; exit 1)
	@parts='$(2)'; IFS=';'; for part in $$parts; do \
	  part=$${part# }; \
	  grep -q "^ignored writes, $$part: FAIL" $(ECO2_FAULTS)/$(1)/regs.log \
	    || { echo "test-eco2-bench: $(1) passed the part '$$part'"; exit 1; }; \
	done
	@echo "test-eco2-bench: $(1):"; grep -h "^ignored writes, .*: FAIL" $(ECO2_FAULTS)/$(1)/regs.log | sed 's/^/  /'
endef

# Release 1.4's block fails every part whose rule ECO 2 changes
ECO2_RELEASE_PARTS := ID; word writes to every read-only register; clearing read; \
                      two counter reads with an ignored counter write between them; writes that are not taken; \
                      ignored write then STATUS read back to back; STATUS read then ignored write back to back; \
                      counter read and ignored write in a core reset; fabric reset with WRITE_IGNORED set; \
                      both resets with WRITE_IGNORED set

ECO2_CASES := any_size any_alignment unselected idle unmapped core_reset no_clear clear_any_read clear_refused \
              reset_kept refused_sets set_late snapshot id_refused

test-eco2-bench: $(ECO2_DESIGN) $(call stamp,tools/eco2.mk $(patsubst %,tests/cases/eco2_%.patch,$(ECO2_CASES)))
	$(call eco2_fault,release,$(ECO2_RELEASE_PARTS),rtl)
	$(call eco2_fault,any_size,refused writes to read-only addresses)
	$(call eco2_fault,any_alignment,refused writes to read-only addresses)
	$(call eco2_fault,unselected,writes that are not taken)
	$(call eco2_fault,idle,writes that are not taken)
	$(call eco2_fault,unmapped,writes to unmapped addresses)
	$(call eco2_fault,core_reset,counter read and ignored write in a core reset)
	$(call eco2_fault,no_clear,clearing read)
	$(call eco2_fault,clear_any_read,clearing read)
	$(call eco2_fault,clear_refused,clearing read)
	$(call eco2_fault,reset_kept,fabric reset with WRITE_IGNORED set;both resets with WRITE_IGNORED set)
	$(call eco2_fault,refused_sets,refused CONFIG value)
	$(call eco2_fault,set_late,ignored write then STATUS read back to back;STATUS read then ignored write back to back)
	$(call eco2_fault,snapshot,two counter reads with an ignored counter write between them)
	$(call eco2_fault,id_refused,word writes to every read-only register)
	@mkdir -p $(ECO2_FAULTS)/reset_kept/reset_read
	printf '%s\n' $(REGRESS_MACROS) $$($(PYTHON) scripts/design_files.py $(ECO2_FAULTS)/reset_kept/design.json) \
	  $(ECO2_SRC)/tb/reset_read_tb.sv > $(ECO2_FAULTS)/reset_kept/reset_read/files.f
	@$(foreach case,both fabric,$(call reset_read_run,$(ECO2_FAULTS)/reset_kept/reset_read,$(case),1);)
	@cat $(ECO2_FAULTS)/reset_kept/reset_read/verdicts.txt
	@for case in both fabric; do \
	  grep -q "^RESET_READ FAIL $$case, from counts: first read of STATUS gave 000000[4-7]" \
	    $(ECO2_FAULTS)/reset_kept/reset_read/$${case}_1.log \
	    || { echo "test-eco2-bench: reset_kept passed the first STATUS read after case $$case"; exit 1; }; \
	done
	@echo "test-eco2-bench: every bad register block failed its parts, and reset_kept failed the first reads"

# ----------------------------------------------------------------------------
# The ECO top's routed netlist
# ----------------------------------------------------------------------------

# The patched bench at each seed of REGRESS_NETLIST_SEEDS and both core
# periods, and the first reads after each reset from X, on the ECO top's
# routed netlist with release 1.4's partition netlist
ECO2_NETLISTS = $(CELL_MODELS) tb/macros/fakeregfile_64x64.sv $(ECO2)/final.v $(PORT_NETLIST)

.PHONY: eco2-netlist eco2-reset-read-netlist

$(REGRESS)/eco2-netlist/files.f: $(ECO2_NETLISTS) $(ECO2_DESIGN)
	@mkdir -p $(@D)
	printf '%s\n' $(ECO2_NETLISTS) $(ECO2_SRC)/rtl/rtr_pkg.sv \
	  $$($(PYTHON) scripts/design_files.py --bench $(ECO2_DESIGN)) > $@

eco2-netlist: $(addprefix eco2-netlist-,$(REGRESS_PERIODS)) eco2-reset-read-netlist
	@cat $(foreach period,$(REGRESS_PERIODS),$(REGRESS)/eco2-netlist-$(period)/four-state.txt) | grep "^regress "

eco2-netlist-%: $(REGRESS)/eco2-netlist/files.f $(call stamp,tools/regress.py $(REGRESS_NETLIST_SEEDS))
	$(REGRESS_PY) --design $(ECO2_DESIGN) --label eco2-netlist-$* --period-ns $* --mode four-state-netlist --files $< \
	  --poppy $(POPPY) --poppy-args=-nospecify --timeout 1200 --seeds $(REGRESS_NETLIST_SEEDS) \
	  --out $(REGRESS)/eco2-netlist-$*/four-state --report $(REGRESS)/eco2-netlist-$*/four-state.txt

eco2-reset-read-netlist: $(ECO2_NETLISTS) $(ECO2_DESIGN)
	@rm -rf $(RESET_READ)/eco2-netlist && mkdir -p $(RESET_READ)/eco2-netlist
	printf '%s\n' $(ECO2_NETLISTS) $(ECO2_SRC)/tb/reset_read_tb.sv > $(RESET_READ)/eco2-netlist/files.f
	@$(foreach case,$(RESET_READ_CASES),$(foreach seed,$(RESET_READ_SEEDS),$(call reset_read_run,$(RESET_READ)/eco2-netlist,$(case),$(seed));))
	@cat $(RESET_READ)/eco2-netlist/verdicts.txt
	@runs=$$(( $(words $(RESET_READ_CASES)) * $(words $(RESET_READ_SEEDS)) )); \
	  test $$(grep -c ": PASS" $(RESET_READ)/eco2-netlist/verdicts.txt) -eq $$runs \
	    -a $$(wc -l < $(RESET_READ)/eco2-netlist/verdicts.txt) -eq $$runs \
	  || (echo "eco2-reset-read-netlist: a case failed or did not run"; exit 1)
	@echo "eco2-reset-read-netlist: every case passed at every seed"
