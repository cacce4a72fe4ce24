# ============================================================================
# regress.mk
# Seed regression, reopen faults and diagnosis runs of the bench
# ============================================================================

# Every run of the bench (design.json, whose runs the partition's design
# file repeats) at each seed of REGRESS_SEEDS and each core period of
# REGRESS_PERIODS: in Verilator, built as sign-off builds the bench, from the
# run's own start state and from a random one, and in poppy's four states
# from X. A few seeds of each run go on the routed netlists of both levels,
# at both periods too. Each part prints one line a run and fails on any
# failed seed or any run that did not start or end.

REGRESS               := $(BUILD)/regress
REGRESS_SEEDS         := tests/cases/regress_seeds.txt
REGRESS_NETLIST_SEEDS := tests/cases/regress_netlist_seeds.txt
REGRESS_FAULT_SEEDS   := tests/cases/regress_fault_seeds.txt
REGRESS_JOBS          := 8
REGRESS_BUILD_JOBS    := 4
REGRESS_PY            = $(PYTHON) tools/regress.py --jobs $(REGRESS_JOBS)

REGRESS_MACROS := tb/macros/fakeregfile_64x64.sv tb/macros/ICGx1_ASAP7_75t_L.sv

# The bench as sign-off builds it (random-capable start state, -O1), with
# the RTL's assertions on
REGRESS_VERILATOR = verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
                    --top-module felis_rtr_tb -j $(REGRESS_BUILD_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

# $(call regress_files,DESIGN): the bench's sources, macros first
regress_files = $(REGRESS_MACROS) $$($(PYTHON) scripts/design_files.py $(1)) \
                $$($(PYTHON) scripts/design_files.py --bench $(1))

# $(call regress_build,FOLDER,DESIGN)
define regress_build
	@rm -rf $(1)/obj && mkdir -p $(1)
	$(REGRESS_VERILATOR) --Mdir $(1)/obj -o bench $(call regress_files,$(2)) > $(1)/build.log 2>&1 \
	  || (tail -20 $(1)/build.log; exit 1)
	printf '%s\n' $(call regress_files,$(2)) > $(1)/files.f
endef

REGRESS_RELEASE_SOURCES := $(TOP_RTL) $(BENCH_SOURCES) design.json $(REGRESS_MACROS) tools/regress.mk

$(REGRESS)/release/obj/bench: $(BENCH_COPY) $(call stamp,$(REGRESS_RELEASE_SOURCES))
	$(call regress_build,$(REGRESS)/release,design.json)

# Core periods: the design's own and the 1.0 GHz grade, which a layout
# closed at the shorter period also serves. clk_fabric stays at the bench's
# 2.0 ns in both.
REGRESS_PERIODS := $(sort $(CORE_PERIOD_NS) 1.0)

# $(call regress_rtl,LABEL,DESIGN,PERIOD[,FOLDER]): all three modes of one
# period from the one build in FOLDER, the release's by default. Each mode
# runs even after an earlier one failed, and the recipe fails at the end.
define regress_rtl
	@mkdir -p $(REGRESS)/$(1)
	status=0; start=$$(date +%s); \
	for mode in verilator verilator-random; do \
	  $(REGRESS_PY) --design $(2) --label $(1) --period-ns $(3) --mode $$mode --binary $(or $(4),$(REGRESS)/release)/obj/bench \
	    --seeds $(REGRESS_SEEDS) --out $(REGRESS)/$(1)/$$mode --report $(REGRESS)/$(1)/$$mode.txt || status=1; \
	done; \
	$(REGRESS_PY) --design $(2) --label $(1) --period-ns $(3) --mode four-state --files $(or $(4),$(REGRESS)/release)/files.f \
	  --poppy $(POPPY) --seeds $(REGRESS_SEEDS) --out $(REGRESS)/$(1)/four-state \
	  --report $(REGRESS)/$(1)/four-state.txt || status=1; \
	verdict=passed; [ $$status -eq 0 ] || verdict=FAILED; \
	echo "regress $(1): three modes $$verdict in $$(( $$(date +%s) - start )) s"; \
	exit $$status
endef

# The routed netlists of both levels, with the cell models of the netlist
# runs and the bench
REGRESS_NETLISTS = $(CELL_MODELS) tb/macros/fakeregfile_64x64.sv $(BUILD)/felis_rtr/final.v $(PORT_NETLIST)

$(REGRESS)/netlist/files.f: $(BENCH_COPY) $(REGRESS_NETLISTS) $(call stamp,$(REGRESS_RELEASE_SOURCES))
	@mkdir -p $(@D)
	printf '%s\n' $(REGRESS_NETLISTS) rtl/rtr_pkg.sv \
	  $$($(PYTHON) scripts/design_files.py --bench design.json) > $@

REGRESS_MODES   := verilator verilator-random four-state
REGRESS_REPORTS  = $(foreach period,$(REGRESS_PERIODS),\
                     $(foreach mode,$(REGRESS_MODES),$(REGRESS)/release-$(period)/$(mode).txt) \
                     $(REGRESS)/netlist-$(period)/four-state.txt)

.PHONY: regress regress-release regress-netlist test-regress test-reopen test-regress-period diag-reopen

regress: regress-release regress-netlist test-regress test-reopen test-regress-period test-design-period
	@cat $(REGRESS_REPORTS) | grep "^regress "

regress-release: $(addprefix regress-release-,$(REGRESS_PERIODS))
regress-netlist: $(addprefix regress-netlist-,$(REGRESS_PERIODS))

# One period alone, such as make regress-release-1.0
regress-release-%: $(REGRESS)/release/obj/bench $(call stamp,tools/regress.py $(REGRESS_SEEDS))
	$(call regress_rtl,release-$*,design.json,$*)

regress-netlist-%: $(REGRESS)/netlist/files.f $(call stamp,tools/regress.py $(REGRESS_NETLIST_SEEDS))
	$(REGRESS_PY) --design design.json --label netlist-$* --period-ns $* --mode four-state-netlist --files $< \
	  --poppy $(POPPY) --poppy-args=-nospecify --timeout 1200 --seeds $(REGRESS_NETLIST_SEEDS) \
	  --out $(REGRESS)/netlist-$*/four-state --report $(REGRESS)/netlist-$*/four-state.txt

# ----------------------------------------------------------------------------
# Design faults from tests/cases
# ----------------------------------------------------------------------------

# $(call regress_fault,NAME): a copy of the RTL with the fault's patch, and
# a design file that names it
define regress_fault
	@rm -rf $(REGRESS)/fault/$(1) && mkdir -p $(REGRESS)/fault/$(1)
	cp -r rtl $(REGRESS)/fault/$(1)/
	cd $(REGRESS)/fault/$(1) && patch -s -p1 -F0 < $(CURDIR)/tests/cases/$(1).patch
	sed 's,"rtl/,"$(REGRESS)/fault/$(1)/rtl/,' design.json > $(REGRESS)/fault/$(1)/design.json
	printf '%s\n' $(call regress_files,$(REGRESS)/fault/$(1)/design.json) > $(REGRESS)/fault/$(1)/files.f
endef

# The regression must fail on the ports reopening late
test-regress: $(call stamp,tools/regress.py tests/cases/reopen_late.patch $(REGRESS_FAULT_SEEDS))
	$(call regress_fault,reopen_late)
	! $(REGRESS_PY) --design $(REGRESS)/fault/reopen_late/design.json --label fault --mode four-state \
	  --period-ns $(CORE_PERIOD_NS) --files $(REGRESS)/fault/reopen_late/files.f --poppy $(POPPY) \
	  --seeds $(REGRESS_FAULT_SEEDS) --out $(REGRESS)/fault/reopen_late/regress --report $(REGRESS)/fault/reopen_late/regress.txt
	grep -q "^regress fault four-state test=reset_core[,:].* 0 of" $(REGRESS)/fault/reopen_late/regress.txt \
	  || (echo "test-regress: reset_core did not fail on every seed"; exit 1)
	grep -q "^regress fault four-state test=workload: [0-9]* of [0-9]* seeds passed, 0 failed" $(REGRESS)/fault/reopen_late/regress.txt \
	  || (echo "test-regress: workload failed, which the fault does not reach"; exit 1)
	@echo "test-regress: the regression failed on the late reopening, at every seed of reset_core"

# The reopen check of reset_core at seed 15 must fail on each fault. The
# link state check of STATUS can fail first on a late reopening, so the
# reopen check's own error is looked for anywhere in the log.
# $(call reopen_fault,NAME,PATTERN)
define reopen_fault
	$(call regress_fault,$(1))
	$(POPPY) sim -f $(REGRESS)/fault/$(1)/files.f --top felis_rtr_tb --seed 15 +test=reset_core +seed=15 \
	  +period_ns=$(CORE_PERIOD_NS) > $(REGRESS)/fault/$(1)/reset_core.log 2>&1 || true
	grep -q "^BENCH FAIL" $(REGRESS)/fault/$(1)/reset_core.log || (echo "test-reopen: $(1) passed"; exit 1)
	grep -q "^ERROR reopen: .*$(2)" $(REGRESS)/fault/$(1)/reset_core.log \
	  || (grep "first failure" $(REGRESS)/fault/$(1)/reset_core.log; echo "test-reopen: the reopen check passed $(1)"; exit 1)
	@grep -h "^first failure" $(REGRESS)/fault/$(1)/reset_core.log
	@grep -h -m 1 "^ERROR reopen: .*$(2)" $(REGRESS)/fault/$(1)/reset_core.log
endef

test-reopen: $(BENCH_COPY) $(call stamp,tests/cases/reopen_late.patch tests/cases/reopen_class1_closed.patch \
                          $(REGRESS_RELEASE_SOURCES))
	$(call reopen_fault,reopen_late,xm_in_up not sampled high)
	$(call reopen_fault,reopen_class1_closed,loc_in_ready\[1\] not sampled high)
	@echo "test-reopen: both faults failed the reopen check"

# The regression must refuse a period that is not a positive number of ns,
# and fail every run whose bench started at another core period than the
# one it added. The bad design file's run carries a period of its own,
# which the bench takes before the one added last.
REGRESS_PERIOD_TEST := $(REGRESS)/period_test
REGRESS_PERIOD_CASE  = $(REGRESS_PY) --label period --mode four-state --files $(REGRESS_PERIOD_TEST)/files.f \
                       --poppy $(POPPY) --seeds $(REGRESS_FAULT_SEEDS) --out $(REGRESS_PERIOD_TEST)/runs \
                       --report $(REGRESS_PERIOD_TEST)/report.txt

# $(call regress_period_refused,PERIOD,MESSAGE)
define regress_period_refused
	@output=$$($(REGRESS_PERIOD_CASE) --design design.json --period-ns $(1) 2>&1); status=$$?; \
	if [ $$status -eq 0 ] || ! printf '%s\n' "$$output" | grep -q "$(2)"; then \
	  printf '%s\n' "$$output"; echo "test-regress-period: the period $(1) was not refused"; exit 1; fi; \
	printf '%s\n' "$$output" | tail -1
endef

test-regress-period: $(BENCH_COPY) $(call stamp,tools/regress.py tests/cases/regress_period_override.json $(REGRESS_FAULT_SEEDS) \
                                  $(REGRESS_RELEASE_SOURCES))
	@rm -rf $(REGRESS_PERIOD_TEST) && mkdir -p $(REGRESS_PERIOD_TEST)
	$(call regress_period_refused,0,is not a positive time)
	$(call regress_period_refused,0.909ns,is not a number of ns)
	printf '%s\n' $(call regress_files,design.json) > $(REGRESS_PERIOD_TEST)/files.f
	! $(REGRESS_PERIOD_CASE) --design tests/cases/regress_period_override.json --period-ns $(CORE_PERIOD_NS)
	grep -q "^regress period four-state test=regs,period_ns=1.1: 0 of" $(REGRESS_PERIOD_TEST)/report.txt
	awk -F '\t' '$$5 == "FAIL" {failed++; if ($$7 ~ /^ran at a core period of 1.100 ns, not /) wrong++} \
	  END {exit !(failed > 0 && failed == wrong)}' $(REGRESS_PERIOD_TEST)/report.txt \
	  || { echo "test-regress-period: a run failed for another reason"; exit 1; }
	@echo "test-regress-period: both bad periods were refused, and every run at the wrong period failed"

# ----------------------------------------------------------------------------
# Diagnosis of the old reopen check
# ----------------------------------------------------------------------------

# reset_core at seed 15 with the bench of release 1.1 (commit d36230a), whose
# reopen check failed, and tb/diag/reopen_probe.sv as a second top, which
# prints the reset, copy, readiness and queue signals at every core edge
# from B-1 to B+90 of each core reset
DIAG_COMMIT := d36230a

# The run keeps the 1.0 ns of the failure that record r17 traces, since the
# old check passes this seed at the design's 0.909 ns
DIAG_PERIOD_NS := 1.0

diag-reopen: $(BENCH_COPY) $(call stamp,tb/diag/reopen_probe.sv $(REGRESS_RELEASE_SOURCES))
	@mkdir -p $(REGRESS)/diag
	git show $(DIAG_COMMIT):tb/felis_rtr_tb.sv > $(REGRESS)/diag/felis_rtr_tb.sv
	$(POPPY) sim $(REGRESS_MACROS) $$($(PYTHON) scripts/design_files.py design.json) model/rtr_model_pkg.sv \
	  $(REGRESS)/diag/felis_rtr_tb.sv tb/diag/reopen_probe.sv --top felis_rtr_tb --top reopen_probe \
	  +test=reset_core +seed=15 +period_ns=$(DIAG_PERIOD_NS) > $(REGRESS)/diag/reset_core_15.log 2>&1 || true
	grep -q "^BENCH FAIL" $(REGRESS)/diag/reset_core_15.log || (echo "diag-reopen: the old check passed"; exit 1)
	@grep -h "^first failure" $(REGRESS)/diag/reset_core_15.log
	@echo "diag-reopen: trace in $(REGRESS)/diag/reset_core_15.log"

# ----------------------------------------------------------------------------
# Duty cycle of the wide register banks
# ----------------------------------------------------------------------------

# The workload and the low-load run (long_count, in which -Y streams into +Y
# and the other ports stay idle) on the RTL of DUTY_COMMIT, the folded design
# before clock gating, with tb/diag/bank_duty_probe.sv as a second top. The
# probe names that RTL's registers and signals, so it keeps to its commit.
DUTY        := $(REGRESS)/duty
DUTY_COMMIT := fb4d403
DUTY_RUNS   := workload long_count

duty_files = $(REGRESS_MACROS) \
             $$($(PYTHON) scripts/design_files.py $(DUTY)/src/design.json | tr ' ' '\n' | sed 's,^,$(DUTY)/src/,') \
             model/rtr_model_pkg.sv tb/felis_rtr_tb.sv

# $(call duty_check,LOG): the bench passed, every bank of the probe has its
# row, some cycles were counted, and no bank changed with its enable low
duty_check = awk '/^BENCH PASS$$/ {pass = 1} /^BENCH FAIL/ {fail = 1} \
  /^DUTY (rtr_port|felis_rtr) / {rows++} \
  /^DUTY hold: [0-9]+ edges checked/ {hold = 1; edges = $$3; breaks = $$6} \
  /^DUTY end:/ {done = 1; printed = $$3; total = $$5; cycles = $$7} \
  END { \
    if (!pass || fail) {print "diag-duty: $(1): the bench run did not pass"; exit 1} \
    if (!done || rows == 0 || rows != printed || printed != total) { \
      printf "diag-duty: $(1): %d rows of %d banks\n", rows, total; exit 1} \
    if (cycles + 0 == 0) {print "diag-duty: $(1): no cycle after reset"; exit 1} \
    if (!hold || edges + 0 == 0 || breaks + 0 != 0) { \
      printf "diag-duty: $(1): %d changes with the enable low\n", breaks; exit 1} \
  }' $(1)

# $(call duty_run,PROBE,RUN,LOG)
duty_run = $(POPPY) sim $(duty_files) $(1) --top felis_rtr_tb --top bank_duty_probe +test=$(2) \
           +period_ns=$(CORE_PERIOD_NS) > $(3) 2>&1 || true

.PHONY: diag-duty test-diag-duty

$(DUTY)/src/design.json: $(call stamp,tools/regress.mk)
	@rm -rf $(DUTY)/src && mkdir -p $(DUTY)/src
	git archive $(DUTY_COMMIT) rtl design.json | tar -x -C $(DUTY)/src
	@touch $@

diag-duty: $(DUTY)/src/design.json $(call stamp,tb/diag/bank_duty_probe.sv $(REGRESS_MACROS))
	$(call duty_run,tb/diag/bank_duty_probe.sv,workload,$(DUTY)/workload.log)
	$(call duty_run,tb/diag/bank_duty_probe.sv,long_count,$(DUTY)/long_count.log)
	@$(call duty_check,$(DUTY)/workload.log)
	@$(call duty_check,$(DUTY)/long_count.log)
	@for run in $(DUTY_RUNS); do grep "^DUTY" $(DUTY)/$$run.log > $(DUTY)/$$run.txt; \
	  echo "diag-duty: $$run: $$(grep -h '^DUTY end' $(DUTY)/$$run.txt | cut -d' ' -f3-), table in $(DUTY)/$$run.txt"; done

# The check must fail on a table cut short, on a failed bench run and on a
# probe whose prefetch flit rows leave out the pop, each for its own reason
# $(call duty_fault,LOG,REASON)
duty_fault = $(call duty_check,$(1)) > $(DUTY)/fault/verdict.txt; test $$? -eq 1 && cat $(DUTY)/fault/verdict.txt \
             && grep -q "$(2)" $(DUTY)/fault/verdict.txt

test-diag-duty: $(DUTY)/src/design.json $(call stamp,tb/diag/bank_duty_probe.sv tests/cases/duty_table_short.txt \
                tests/cases/duty_bench_fail.txt tests/cases/duty_enable_without_pop.patch)
	@rm -rf $(DUTY)/fault && mkdir -p $(DUTY)/fault/tb/diag
	@$(call duty_fault,tests/cases/duty_table_short.txt,3 rows of 161 banks)
	@$(call duty_fault,tests/cases/duty_bench_fail.txt,the bench run did not pass)
	cp tb/diag/bank_duty_probe.sv $(DUTY)/fault/tb/diag/
	cd $(DUTY)/fault && patch -s -p1 -F0 < $(CURDIR)/tests/cases/duty_enable_without_pop.patch
	$(call duty_run,$(DUTY)/fault/tb/diag/bank_duty_probe.sv,workload,$(DUTY)/fault/workload.log)
	@$(call duty_fault,$(DUTY)/fault/workload.log,[1-9][0-9]* changes with the enable low)
	@echo "test-diag-duty: the check failed on all three bad inputs"

# ----------------------------------------------------------------------------
# First reads after each reset
# ----------------------------------------------------------------------------

# tb/reset_read_tb.sv in poppy's four states from X, for each case of
# RESET_READ_CASES at each seed of RESET_READ_SEEDS: both resets together,
# both with the core reset ending first, the core reset alone and the bus
# reset alone, all at minimum length. Each case reads every counter, STATUS,
# CONFIG and ID in the first access after its resets, once from X and once
# with every counter counting and the read data loaded.
RESET_READ       := $(REGRESS)/reset_read
RESET_READ_CASES := both both_core_first core fabric
RESET_READ_SEEDS := 1 2 3

# $(call reset_read_files,DESIGN)
reset_read_files = $(REGRESS_MACROS) $$($(PYTHON) scripts/design_files.py $(1)) tb/reset_read_tb.sv

# $(call reset_read_run,FOLDER,CASE,SEED): the run's log, and its verdict
# as the line "case CASE seed SEED: PASS|FAIL ..."
define reset_read_run
	$(POPPY) sim -f $(1)/files.f -I tb --top reset_read_tb --seed $(3) +case=$(2) +seed=$(3) \
	  > $(1)/$(2)_$(3).log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q "^RESET_READ PASS $(2):" $(1)/$(2)_$(3).log \
	   && ! grep -q "^RESET_READ FAIL" $(1)/$(2)_$(3).log; then \
	  echo "case $(2) seed $(3): PASS $$(grep -h '^RESET_READ PASS' $(1)/$(2)_$(3).log | cut -d: -f2)"; \
	else \
	  echo "case $(2) seed $(3): FAIL, exit $$status, $$(grep -c '^RESET_READ FAIL' $(1)/$(2)_$(3).log) faults"; \
	fi >> $(1)/verdicts.txt
endef

.PHONY: reset-read test-reset-read

reset-read: $(BENCH_COPY) $(call stamp,tb/reset_read_tb.sv tb/netlist_dut.svh $(REGRESS_RELEASE_SOURCES))
	@rm -rf $(RESET_READ)/rtl && mkdir -p $(RESET_READ)/rtl
	printf '%s\n' $(call reset_read_files,design.json) > $(RESET_READ)/rtl/files.f
	@$(foreach case,$(RESET_READ_CASES),$(foreach seed,$(RESET_READ_SEEDS),$(call reset_read_run,$(RESET_READ)/rtl,$(case),$(seed));))
	@cat $(RESET_READ)/rtl/verdicts.txt
	@runs=$$(( $(words $(RESET_READ_CASES)) * $(words $(RESET_READ_SEEDS)) )); \
	  test $$(grep -c ": PASS" $(RESET_READ)/rtl/verdicts.txt) -eq $$runs -a $$(wc -l < $(RESET_READ)/rtl/verdicts.txt) -eq $$runs \
	  || (echo "reset-read: a case failed or did not run"; exit 1)
	@echo "reset-read: every case passed at every seed"

# Each bad input gates a bank with a reset value on its load alone. The
# counters must fail the first counter read in every case, and the read
# data must fail its reset value in every case with a bus reset.
# $(call reset_read_fault,PATCH,CASES,PATTERN)
define reset_read_fault
	@rm -rf $(RESET_READ)/$(1) && mkdir -p $(RESET_READ)/$(1)
	cp -r rtl $(RESET_READ)/$(1)/
	cd $(RESET_READ)/$(1) && patch -s -p1 -F0 < $(CURDIR)/tests/cases/$(1).patch
	sed 's,"rtl/,"$(RESET_READ)/$(1)/rtl/,' design.json > $(RESET_READ)/$(1)/design.json
	printf '%s\n' $(call reset_read_files,$(RESET_READ)/$(1)/design.json) > $(RESET_READ)/$(1)/files.f
	@$(foreach case,$(2),$(call reset_read_run,$(RESET_READ)/$(1),$(case),1);)
	@cat $(RESET_READ)/$(1)/verdicts.txt
	@for case in $(2); do \
	  grep -q "^case $$case seed 1: FAIL" $(RESET_READ)/$(1)/verdicts.txt \
	    || { echo "test-reset-read: $(1) passed case $$case"; exit 1; }; \
	  grep -q "^RESET_READ FAIL $$case, .*$(3)" $(RESET_READ)/$(1)/$${case}_1.log \
	    || { echo "test-reset-read: $(1) failed case $$case elsewhere"; exit 1; }; \
	done
endef

test-reset-read: $(BENCH_COPY) $(call stamp,tb/reset_read_tb.sv tb/netlist_dut.svh tests/cases/reset_read_counter_load_only.patch \
                              tests/cases/reset_read_hrdata_load_only.patch $(REGRESS_RELEASE_SOURCES))
	$(call reset_read_fault,reset_read_counter_load_only,$(RESET_READ_CASES),first read of counter)
	$(call reset_read_fault,reset_read_hrdata_load_only,both both_core_first fabric,ahb_hrdata is .* in the last fabric reset cycle)
	@echo "test-reset-read: both bad inputs failed the check"

# ----------------------------------------------------------------------------
# Faults of the ignored writes
# ----------------------------------------------------------------------------

# Each bad register block must fail the regs run in every named part of the
# ignored-write checks (parts apart by ';'): release 1.4's block, and the
# block with each fault of tests/cases.
IGNORED_FAULTS := $(REGRESS)/ignored_fault

# $(call ignored_fault,NAME,PARTS[,RTL]): RTL is the folder copied before the
# fault's patch, rtl/ by default
define ignored_fault
	@rm -rf $(IGNORED_FAULTS)/$(1) && mkdir -p $(IGNORED_FAULTS)/$(1)
	$(if $(3),git archive $(3) rtl | tar -x -C $(IGNORED_FAULTS)/$(1),cp -r rtl $(IGNORED_FAULTS)/$(1)/rtl)
	$(if $(wildcard tests/cases/eco2_$(1).patch),cd $(IGNORED_FAULTS)/$(1) && patch -s -p1 -F0 < $(CURDIR)/tests/cases/eco2_$(1).patch)
	sed 's,"rtl/,"$(IGNORED_FAULTS)/$(1)/rtl/,' design.json > $(IGNORED_FAULTS)/$(1)/design.json
	printf '%s\n' $(call regress_files,$(IGNORED_FAULTS)/$(1)/design.json) > $(IGNORED_FAULTS)/$(1)/files.f
	$(POPPY) sim -f $(IGNORED_FAULTS)/$(1)/files.f --top felis_rtr_tb --seed 11 +test=regs \
	  +period_ns=$(CORE_PERIOD_NS) > $(IGNORED_FAULTS)/$(1)/regs.log 2>&1 || true
	@grep -q "^BENCH FAIL" $(IGNORED_FAULTS)/$(1)/regs.log || (echo "test-ignored-writes: $(1) passed the regs run"; exit 1)
	@parts='$(2)'; IFS=';'; for part in $$parts; do \
	  part=$${part# }; \
	  grep -q "^ignored writes, $$part: FAIL" $(IGNORED_FAULTS)/$(1)/regs.log \
	    || { echo "test-ignored-writes: $(1) passed the part '$$part'"; exit 1; }; \
	done
	@echo "test-ignored-writes: $(1):"; grep -h "^ignored writes, .*: FAIL" $(IGNORED_FAULTS)/$(1)/regs.log | sed 's/^/  /'
endef

# Release 1.4's block (commit 958e909) fails every part whose rule the
# ignored writes changed
IGNORED_RELEASE_COMMIT := 958e909
IGNORED_RELEASE_PARTS  := ID; word writes to every read-only register; clearing read; \
                          two counter reads with an ignored counter write between them; writes that are not taken; \
                          ignored write then STATUS read back to back; STATUS read then ignored write back to back; \
                          counter read and ignored write in a core reset; fabric reset with WRITE_IGNORED set; \
                          both resets with WRITE_IGNORED set

IGNORED_CASES := any_size any_alignment unselected idle unmapped core_reset no_clear clear_any_read clear_refused \
                 reset_kept refused_sets set_late snapshot id_refused

.PHONY: test-ignored-writes

test-ignored-writes: $(BENCH_COPY) $(call stamp,tools/regress.mk $(REGRESS_RELEASE_SOURCES) \
                     $(patsubst %,tests/cases/eco2_%.patch,$(IGNORED_CASES)))
	$(call ignored_fault,release,$(IGNORED_RELEASE_PARTS),$(IGNORED_RELEASE_COMMIT))
	$(call ignored_fault,any_size,refused writes to read-only addresses)
	$(call ignored_fault,any_alignment,refused writes to read-only addresses)
	$(call ignored_fault,unselected,writes that are not taken)
	$(call ignored_fault,idle,writes that are not taken)
	$(call ignored_fault,unmapped,writes to unmapped addresses)
	$(call ignored_fault,core_reset,counter read and ignored write in a core reset)
	$(call ignored_fault,no_clear,clearing read)
	$(call ignored_fault,clear_any_read,clearing read)
	$(call ignored_fault,clear_refused,clearing read)
	$(call ignored_fault,reset_kept,fabric reset with WRITE_IGNORED set;both resets with WRITE_IGNORED set)
	$(call ignored_fault,refused_sets,refused CONFIG value)
	$(call ignored_fault,set_late,ignored write then STATUS read back to back;STATUS read then ignored write back to back)
	$(call ignored_fault,snapshot,two counter reads with an ignored counter write between them)
	$(call ignored_fault,id_refused,word writes to every read-only register)
	@mkdir -p $(IGNORED_FAULTS)/reset_kept/reset_read
	printf '%s\n' $(call reset_read_files,$(IGNORED_FAULTS)/reset_kept/design.json) \
	  > $(IGNORED_FAULTS)/reset_kept/reset_read/files.f
	@$(foreach case,both fabric,$(call reset_read_run,$(IGNORED_FAULTS)/reset_kept/reset_read,$(case),1);)
	@cat $(IGNORED_FAULTS)/reset_kept/reset_read/verdicts.txt
	@for case in both fabric; do \
	  grep -q "^RESET_READ FAIL $$case, from counts: first read of STATUS gave 000000[4-7]" \
	    $(IGNORED_FAULTS)/reset_kept/reset_read/$${case}_1.log \
	    || { echo "test-ignored-writes: reset_kept passed the first STATUS read after case $$case"; exit 1; }; \
	done
	@echo "test-ignored-writes: every bad register block failed its parts, and reset_kept failed the first reads"
