# ============================================================================
# mends.mk
# Link-down and bus reset checks against release 1.5
# ============================================================================

MENDS := $(REGRESS)/mends

.PHONY: test-link-down test-bus-reset

# Ends each run of a foreach in a recipe, so that it stays a recipe line
define mends_newline


endef

# $(call mends_copy,FOLDER,PATCH,FILES): rtl/ with a patch of tests/cases, a
# design file that names it, and its file list from the function FILES
define mends_copy
	@rm -rf $(1) && mkdir -p $(1)
	cp -r rtl $(1)/
	cd $(1) && patch -s -p1 -F0 < $(CURDIR)/tests/cases/$(2).patch
	sed 's,"rtl/,"$(1)/rtl/,' design.json > $(1)/design.json
	printf '%s\n' $(call $(3),$(1)/design.json) > $(1)/files.f
endef

# ----------------------------------------------------------------------------
# Credits of a link going down
# ----------------------------------------------------------------------------

# The bench's link_down run, which ends with short down periods. Release
# 1.5's count clear must trip an assertion of the link output.
LINK_DOWN       := $(MENDS)/link_down
LINK_DOWN_SEEDS := 1 2

# $(call link_down_run,FOLDER,SEED)
link_down_run = $(POPPY) sim -f $(1)/files.f --top felis_rtr_tb --seed $(2) +test=link_down +seed=$(2) \
                +period_ns=$(CORE_PERIOD_NS) > $(1)/link_down_$(2).log 2>&1

# $(call link_down_pass,SEED)
define link_down_pass
	$(call link_down_run,$(LINK_DOWN)/rtl,$(1)) \
	  || { tail -5 $(LINK_DOWN)/rtl/link_down_$(1).log; echo "test-link-down: rtl/ failed at seed $(1)"; exit 1; }
	@grep -q "^BENCH PASS" $(LINK_DOWN)/rtl/link_down_$(1).log \
	  || { echo "test-link-down: rtl/ gave no BENCH PASS at seed $(1)"; exit 1; }
	@echo "rtl/ seed $(1): $$(grep -h '^summary' $(LINK_DOWN)/rtl/link_down_$(1).log), BENCH PASS"
endef

# $(call link_down_fail,SEED)
define link_down_fail
	$(call link_down_run,$(LINK_DOWN)/release_1_5,$(1)); \
	  test $$? -ne 0 || { echo "test-link-down: release 1.5 passed at seed $(1)"; exit 1; }
	@grep -q "Scope: .*\.u_output\..*\(a_grant_link_up\|a_credit_spent\)$$" $(LINK_DOWN)/release_1_5/link_down_$(1).log \
	  || { grep -h "^first failure" $(LINK_DOWN)/release_1_5/link_down_$(1).log; \
	       echo "test-link-down: release 1.5 failed at seed $(1) without the link output's assertion"; exit 1; }
	@echo "release 1.5 seed $(1): $$(grep -c 'Scope: .*\.u_output\.' $(LINK_DOWN)/release_1_5/link_down_$(1).log) failed assertions of the link output, the first:"
	@grep -h -m 1 -B 1 "Scope: .*\.u_output\." $(LINK_DOWN)/release_1_5/link_down_$(1).log
	@grep -h "^BENCH FAIL" $(LINK_DOWN)/release_1_5/link_down_$(1).log
endef

test-link-down: $(BENCH_COPY)
	@test -n "$(BENCH_COPY)" && ls $(BENCH_COPY) > /dev/null || { echo "test-link-down: no bench copy"; exit 1; }
	@rm -rf $(LINK_DOWN) && mkdir -p $(LINK_DOWN)/rtl
	printf '%s\n' $(call regress_files,design.json) > $(LINK_DOWN)/rtl/files.f
	$(foreach seed,$(LINK_DOWN_SEEDS),$(call link_down_pass,$(seed))$(mends_newline))
	$(call mends_copy,$(LINK_DOWN)/release_1_5,link_down_release_1_5,regress_files)
	$(foreach seed,$(LINK_DOWN_SEEDS),$(call link_down_fail,$(seed))$(mends_newline))
	@echo "test-link-down: rtl/ passed and release 1.5 failed at every seed"

# ----------------------------------------------------------------------------
# Bus reset during a configuration copy
# ----------------------------------------------------------------------------

# tb/bus_reset_split_tb.sv on rtr_control, and the input cone of the read
# data gate's enable. Release 1.5 must give a mixed shadow in some split
# and a path from ahb_hresetn to the enable.
BUS_RESET       := $(MENDS)/bus_reset
BUS_RESET_SEEDS := 1 2 3

# $(call bus_reset_files,DESIGN)
bus_reset_files = $(REGRESS_MACROS) $$($(PYTHON) scripts/design_files.py $(1)) tb/bus_reset_split_tb.sv

# $(call split_run,FOLDER,SEED)
split_run = $(POPPY) sim -f $(1)/files.f --top bus_reset_split_tb --seed $(2) +seed=$(2) > $(1)/split_$(2).log 2>&1

# $(call split_pass,SEED)
define split_pass
	$(call split_run,$(BUS_RESET)/rtl,$(1)) \
	  || { grep -h "FAIL" $(BUS_RESET)/rtl/split_$(1).log | head -20; echo "test-bus-reset: rtl/ failed at seed $(1)"; exit 1; }
	@grep -q "^BUS_RESET_SPLIT PASS" $(BUS_RESET)/rtl/split_$(1).log && ! grep -q "FAIL" $(BUS_RESET)/rtl/split_$(1).log \
	  || { echo "test-bus-reset: rtl/ gave no BUS_RESET_SPLIT PASS at seed $(1)"; exit 1; }
	@echo "rtl/ seed $(1): $$(grep -h '^BUS_RESET_SPLIT PASS' $(BUS_RESET)/rtl/split_$(1).log)"
endef

# Read data gate's enable cone
CONE_RTL = rtr_pkg.sv rtr_sync.sv rtr_sync_clear.sv rtr_clock_gate.sv rtr_gated_bank.sv rtr_regs.sv

# $(call gate_cone,RTL_FOLDER,WORK[,BANK])
gate_cone = $(PYTHON) scripts/gate_enable_cone.py $(addprefix $(1)/,$(CONE_RTL)) --top rtr_regs \
            --bank $(or $(3),u_hrdata_bank) --input ahb_hresetn --gate-model tb/macros/ICGx1_ASAP7_75t_L.sv \
            --work $(2) > $(2).log 2>&1

test-bus-reset:
	@rm -rf $(BUS_RESET) && mkdir -p $(BUS_RESET)/rtl

# Split reset
	printf '%s\n' $(call bus_reset_files,design.json) > $(BUS_RESET)/rtl/files.f
	$(foreach seed,$(BUS_RESET_SEEDS),$(call split_pass,$(seed))$(mends_newline))
	$(call mends_copy,$(BUS_RESET)/release_1_5,bus_reset_release_1_5,bus_reset_files)
	$(call split_run,$(BUS_RESET)/release_1_5,1); \
	  test $$? -ne 0 || { echo "test-bus-reset: release 1.5 passed the split"; exit 1; }
	@grep -q "^BUS_RESET_SPLIT FAIL [1-9][0-9]* cases" $(BUS_RESET)/release_1_5/split_1.log \
	  && grep -q "^BUS_RESET_SPLIT FAIL case .*: shadow [0-9a-f]*.*, neither old" $(BUS_RESET)/release_1_5/split_1.log \
	  || { tail -3 $(BUS_RESET)/release_1_5/split_1.log; echo "test-bus-reset: release 1.5 failed for another reason"; exit 1; }
	@grep -h -m 1 "^BUS_RESET_SPLIT FAIL case" $(BUS_RESET)/release_1_5/split_1.log
	@grep -h "^BUS_RESET_SPLIT FAIL [0-9]" $(BUS_RESET)/release_1_5/split_1.log

# Enable cone
	$(call gate_cone,rtl,$(BUS_RESET)/rtl/cone) || { cat $(BUS_RESET)/rtl/cone.log; exit 1; }
	@cat $(BUS_RESET)/rtl/cone.log
	$(call gate_cone,$(BUS_RESET)/release_1_5/rtl,$(BUS_RESET)/release_1_5/cone); \
	  test $$? -eq 1 && grep -q "^GATE_ENABLE_CONE FAIL: ahb_hresetn" $(BUS_RESET)/release_1_5/cone.log \
	  || { cat $(BUS_RESET)/release_1_5/cone.log; echo "test-bus-reset: the cone check passed release 1.5"; exit 1; }
	@cat $(BUS_RESET)/release_1_5/cone.log

# The cone check must fail on a bank with no gate, and on RTL whose
# synchronizer is an empty file, which does not elaborate
	$(call gate_cone,rtl,$(BUS_RESET)/no_gate,u_hrdata); \
	  test $$? -eq 2 && grep -q "^GATE_ENABLE_CONE ERROR: no .* under u_hrdata$$" $(BUS_RESET)/no_gate.log \
	  || { cat $(BUS_RESET)/no_gate.log; echo "test-bus-reset: the cone check took a bank with no gate"; exit 1; }
	@cat $(BUS_RESET)/no_gate.log
	@mkdir -p $(BUS_RESET)/no_sync && cp rtl/*.sv $(BUS_RESET)/no_sync/ && : > $(BUS_RESET)/no_sync/rtr_sync.sv
	$(call gate_cone,$(BUS_RESET)/no_sync,$(BUS_RESET)/no_sync_cone); \
	  test $$? -eq 2 && grep -q "^GATE_ENABLE_CONE ERROR: yosys exited" $(BUS_RESET)/no_sync_cone.log \
	  || { cat $(BUS_RESET)/no_sync_cone.log; echo "test-bus-reset: the cone check took RTL that does not elaborate"; exit 1; }
	@cat $(BUS_RESET)/no_sync_cone.log
	@echo "test-bus-reset: rtl/ passed the split and the cone check, and release 1.5 failed both"
