# ============================================================================
# flat.mk
# Extraction and flat timing across both levels
# ============================================================================

FLAT         ?= $(BUILD)/flat
FLAT_THREADS := 4

# The routed top level that flat timing reads
FLAT_TOP_BUILD ?= $(BUILD)/felis_rtr

.PHONY: spef-port spef-top flat-timing flat-clock test-flat-clock xbar-hold-report test-flat-spares

# $(call flat_session,SCRIPT,LOG,FOLDER,SETTINGS) runs one script in its own
# laypnr session, with FOLDER as BUILD_DIR and the router's own commands
define flat_session
	@mkdir -p $(3)/logs
	BUILD_DIR=$(3) ROUTER_COMMANDS=$(ROUTER_COMMANDS) $(4) $(LAYPNR) -threads $(FLAT_THREADS) -no_splash -exit -log $(3)/logs/$(2).log $(1) \
	  > $(3)/logs/$(2).out 2>&1 || (tail -30 $(3)/logs/$(2).log; exit 1)
endef

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

spef-port: $(BUILD)/rtr_port/final.spef
spef-top:  $(BUILD)/felis_rtr/final.spef

$(BUILD)/rtr_port/final.spef: $(BUILD)/rtr_port/final.def $(call stamp,flow/flat_spef.tcl) $(call stamp,flow/libraries.tcl)
	$(call flat_session,flow/flat_spef.tcl,spef,$(BUILD)/rtr_port)
	@grep -h "RCX-0045" $(BUILD)/rtr_port/logs/spef.log

$(BUILD)/felis_rtr/final.spef: $(BUILD)/felis_rtr/final.def $(TOP_PORT_SLOW_LIB) $(call stamp,flow/flat_spef.tcl) $(call stamp,flow/libraries.tcl)
	$(call flat_session,flow/flat_spef.tcl,spef,$(BUILD)/felis_rtr,BLOCK_LIBS="$(TOP_PORT_SLOW_LIB)")
	@grep -h "RCX-0045" $(BUILD)/felis_rtr/logs/spef.log

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

FLAT_LEVELS = PORT_BUILD=$(BUILD)/rtr_port TOP_BUILD=$(FLAT_TOP_BUILD)
FLAT_TOP    = TOP_BUILD=$(FLAT_TOP_BUILD) BLOCK_LIBS="$(TOP_PORT_SLOW_LIB)"
FLAT_INPUTS = $(BUILD)/rtr_port/final.spef $(FLAT_TOP_BUILD)/final.spef \
              $(BUILD)/rtr_port/reports/clock_latency.txt \
              $(call stamp,flow/flat_timing.tcl flow/spare_names.tcl flow/libraries.tcl $(TOP_SDC) $(ROUTER_COMMANDS))

FLAT_SUMMARIES = $(foreach mode,func shift,$(foreach corner,slow fast,$(FLAT)/reports/$(corner)_$(mode)_summary.txt))

# Endpoints that the top level's own session leaves open, one file a mode
$(FLAT)/reports/top_unconstrained_%.txt: $(FLAT_TOP_BUILD)/final.def $(TOP_PORT_SLOW_LIB) \
                                         $(call stamp,flow/flat_top_endpoints.tcl) $(call stamp,$(TOP_SDC))
	$(call flat_session,flow/flat_top_endpoints.tcl,top_endpoints_$*,$(FLAT),$(FLAT_TOP) FLAT_MODE=$*)

# One corner and mode a session. Each summary keeps its verdict, so that a
# run that failed still fails when make finds the summary up to date.
$(FLAT)/reports/%_func_summary.txt: $(FLAT_INPUTS) $(FLAT)/reports/top_unconstrained_func.txt
	$(call flat_session,flow/flat_timing.tcl,$*_func,$(FLAT),$(FLAT_LEVELS) VIEW_CORNER=$* FLAT_MODE=func)

$(FLAT)/reports/%_shift_summary.txt: $(FLAT_INPUTS) $(FLAT)/reports/top_unconstrained_shift.txt
	$(call flat_session,flow/flat_timing.tcl,$*_shift,$(FLAT),$(FLAT_LEVELS) VIEW_CORNER=$* FLAT_MODE=shift)

flat-timing: $(FLAT_SUMMARIES)
	@cat $^
	@for summary in $^; do grep -q "^FLAT PASS" $$summary && ! grep -q "^FLAT FAIL" $$summary || exit 1; done

# Flat timing at the slow corner on the partition's netlist with one spare
# flop left open, and then with an open flop of the logic beside it. The
# spare endpoints (one a placement) are counted apart, so the first case
# passes and the second fails on the other four.
FLAT_SPARES = $(BUILD)/flat_spares

# $(call flat_spare_case,CASE,EXIT,PATTERN)
define flat_spare_case
	@rm -rf $(FLAT_SPARES)/$(1) && mkdir -p $(FLAT_SPARES)/$(1)/port/reports $(FLAT_SPARES)/$(1)/reports $(FLAT_SPARES)/$(1)/logs
	awk -v cells=tests/cases/flat_spare_$(1).v '/^endmodule/ && !done { while ((getline line < cells) > 0) print line; done = 1 } { print }' \
	  $(BUILD)/rtr_port/final.v > $(FLAT_SPARES)/$(1)/port/final.v
	ln -s $(abspath $(BUILD)/rtr_port/final.spef) $(FLAT_SPARES)/$(1)/port/final.spef
	cp $(BUILD)/rtr_port/reports/clock_latency.txt $(FLAT_SPARES)/$(1)/port/reports/
	cp $(FLAT)/reports/top_unconstrained_func.txt $(FLAT_SPARES)/$(1)/reports/
	@BUILD_DIR=$(FLAT_SPARES)/$(1) ROUTER_COMMANDS=$(ROUTER_COMMANDS) PORT_BUILD=$(FLAT_SPARES)/$(1)/port TOP_BUILD=$(FLAT_TOP_BUILD) \
	  VIEW_CORNER=slow FLAT_MODE=func $(LAYPNR) -threads $(FLAT_THREADS) -no_splash -exit -log $(FLAT_SPARES)/$(1)/logs/flat.log \
	  flow/flat_timing.tcl > $(FLAT_SPARES)/$(1)/logs/flat.out 2>&1; \
	status=$$?; summary=$(FLAT_SPARES)/$(1)/reports/slow_func_summary.txt; cat $$summary; \
	verdict=pass; grep -q "^FLAT FAIL" $$summary && verdict=fail; \
	if [ $$status -ne 0 ] || [ $$verdict != $(2) ] || ! grep -q "$(3)" $$summary; then \
	  echo "test-flat-spares: case $(1) did not $(2) with '$(3)' (exit $$status)"; exit 1; fi
endef

test-flat-spares: $(FLAT_INPUTS) $(FLAT)/reports/top_unconstrained_func.txt
	$(call flat_spare_case,open,pass,^flat slow func unconstrained endpoints 0, spare flops apart 4 (of 4 spare flops)$$)
	$(call flat_spare_case,endpoint,fail,^FLAT FAIL: slow_func: 4 endpoints are unconstrained that the top level times)

# ----------------------------------------------------------------------------
# Crossbar input hold
# ----------------------------------------------------------------------------

# Shortest paths into the partitions' crossbar inputs from every source, one
# corner a session, in the functional mode
XBAR_HOLD_REPORTS = $(FLAT)/reports/xbar_hold_fast.tsv $(FLAT)/reports/xbar_hold_slow.tsv

$(FLAT)/reports/xbar_hold_%.tsv: $(FLAT_INPUTS) $(call stamp,flow/xbar_hold.tcl)
	$(call flat_session,flow/xbar_hold.tcl,xbar_hold_$*,$(FLAT),$(FLAT_LEVELS) VIEW_CORNER=$*)
	@grep -h "^xbar hold\|^XBAR HOLD" $(FLAT)/logs/xbar_hold_$*.log

xbar-hold-report: $(XBAR_HOLD_REPORTS)

# ----------------------------------------------------------------------------
# Flat clock figures
# ----------------------------------------------------------------------------

# Arrivals are taken in the functional sessions
$(FLAT)/reports/flat_clock.tsv: $(FLAT)/reports/slow_func_summary.txt $(FLAT)/reports/fast_func_summary.txt
	@printf 'figure\tcorner\tmode\tclock\tscope\tvalue_ps\tnote\n' > $@.part
	@cat $(FLAT)/reports/slow_func_clock.tsv $(FLAT)/reports/fast_func_clock.tsv >> $@.part
	@mv $@.part $@

flat-clock: $(FLAT)/reports/flat_clock.tsv $(call stamp,scripts/check_flat_clock.py)
	$(PYTHON) scripts/check_flat_clock.py $<

# The checker must pass the good report and fail each bad one, with exit
# status 1 and the fault that the case was made for
FLAT_CLOCK_CASES = flat_clock_over:"^FAIL  skew .* slow .* u_port_yp " \
                   flat_clock_insertion:"^FAIL  insertion_delay .* slow .* clk_core .* flat " \
                   flat_clock_arrival:"^FAIL  arrival_difference.* slow .* u_port_xp " \
                   flat_clock_missing:"^FAIL  latency_error .* fast .* u_port_xp .* missing" \
                   flat_clock_early:"^FAIL  latency_error .* slow .* u_port_ym "

test-flat-clock:
	$(PYTHON) scripts/check_flat_clock.py tests/cases/flat_clock_good.tsv > /dev/null
	@for case in $(FLAT_CLOCK_CASES); do \
	  name=$${case%%:*}; pattern=$${case#*:}; \
	  output=$$($(PYTHON) scripts/check_flat_clock.py tests/cases/$$name.tsv); status=$$?; \
	  if [ $$status -ne 1 ] || ! printf '%s\n' "$$output" | grep -q "$$pattern"; then \
	    echo "test-flat-clock: $$name was not rejected for its fault (exit $$status)"; exit 1; fi; \
	  echo "test-flat-clock: $$name rejected"; \
	done
