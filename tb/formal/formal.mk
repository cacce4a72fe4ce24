# ============================================================================
# formal.mk
# Mutant equivalence proofs and assertion mutants
# ============================================================================

BUILD  ?= build
PYTHON ?= python3
FORMAL := $(BUILD)/formal

.PHONY: proofs test-proofs assertion-mutants test-assertion-mutants

# ----------------------------------------------------------------------------
# Mutant proofs
# ----------------------------------------------------------------------------

# Each proof takes seconds. A run cut off here leaves no status and fails.
PROOF_SECONDS ?= 120

# $(call link_input_proof,NAME,SBY,PATCH,STATUS)
# The patch turns a copy of the link input into rtr_link_input_mutant, which
# the miter sets beside the RTL. Patches must apply without fuzz.
define link_input_proof
	@rm -rf $(FORMAL)/$(1)
	@mkdir -p $(FORMAL)/$(1)
	cp rtl/rtr_link_input.sv $(FORMAL)/$(1)/rtr_link_input_mutant.sv
	patch -s -F0 $(FORMAL)/$(1)/rtr_link_input_mutant.sv $(3)
	MUTANT_SOURCE=$(FORMAL)/$(1)/rtr_link_input_mutant.sv timeout $(PROOF_SECONDS) \
	  sby -f -d $(FORMAL)/$(1)/proof tb/formal/$(2).sby > $(FORMAL)/$(1)/proof.log 2>&1 || true
	@status=$$(cut -d' ' -f1 $(FORMAL)/$(1)/proof/status 2>/dev/null); \
	  echo "proof $(1): $${status:-no status}, expected $(4)"; \
	  test "$$status" = $(4) || (grep -h 'summary\|ERROR' $(FORMAL)/$(1)/proof.log | tail -5; exit 1)
endef

# Sign-off mutants of the partition that no port-level bench can kill
proofs:
	$(call link_input_proof,rtr_port_94,link_input_reset,tb/formal/mutants/in_up_reset_94.patch,PASS)
	$(call link_input_proof,rtr_port_97,link_input_reset,tb/formal/mutants/up_delay1_reset_97.patch,PASS)

# Changes that the ports can see, which each miter must catch
test-proofs:
	$(call link_input_proof,owed_cap_bad,link_input_owed,tests/cases/formal_owed_cap_bad.patch,FAIL)
	$(call link_input_proof,owed_credit_bad,link_input_owed,tests/cases/formal_owed_credit_bad.patch,FAIL)
	$(call link_input_proof,reset_bad,link_input_reset,tests/cases/formal_reset_bad.patch,FAIL)

# ----------------------------------------------------------------------------
# Assertion mutants
# ----------------------------------------------------------------------------

BENCH_RTL   := $(shell $(PYTHON) scripts/design_files.py design.json)
BENCH_FILES := $(shell $(PYTHON) scripts/design_files.py design.json --bench)
BENCH_JOBS  ?= 8

# Optimization is off, since a build at the default level takes six minutes
# and the stall_stream run under a second either way
BENCH_VERILATOR = verilator --binary --assert --timing -j $(BENCH_JOBS) --timescale 1ns/1ps \
                  -Wno-fatal -Wno-lint -Wno-style --top-module felis_rtr_tb \
                  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# Checks bound to the RTL from outside it, for survivors that no assertion
# of the RTL catches
BENCH_CHECKS := tb/formal/link_output_checks.sv tb/formal/alloc_checks.sv

# $(call assertion_bench,NAME,PATCH)
# Bench with assertions on a copy of the RTL, patched when PATCH is given
define assertion_bench
	@rm -rf $(FORMAL)/$(1)
	@mkdir -p $(FORMAL)/$(1)/rtl
	cp $(BENCH_RTL) $(FORMAL)/$(1)/rtl/
	$(if $(2),cd $(FORMAL)/$(1) && patch -s -p1 -F0 < $(CURDIR)/$(2))
	$(BENCH_VERILATOR) --Mdir $(FORMAL)/$(1)/obj -o bench tb/macros/*.sv \
	  $(addprefix $(FORMAL)/$(1)/rtl/,$(notdir $(BENCH_RTL))) $(BENCH_CHECKS) $(BENCH_FILES) \
	  > $(FORMAL)/$(1)/build.log 2>&1 || (tail -20 $(FORMAL)/$(1)/build.log; exit 1)
endef

STALL_RUN          = obj/bench +test=stall_stream > stall_stream.log 2>&1
BYPASS_ORDER_FIRED = grep -q 'Assertion failed in .*\.u_port_xp\.u_queue\.g_prefetch\[1\]\.u_prefetch\.a_bypass_order'
LOCAL_RUN          = obj/bench +test=local_ready > local_ready.log 2>&1
# The prefetch patch reaches every instance, so the run goes on past each
# failure until that of the drawn instance shows
STALL_RUN_ALL      = obj/bench +test=stall_stream +verilator+error+limit+100000 > stall_stream.log 2>&1
LAST_LOAD_FIRED    = grep -q 'Assertion failed in .*\.u_port_xm\.u_queue\.g_prefetch\[1\]\.u_prefetch\..*a_last_load_held'
OUT_HELD_FIRED     = grep -q 'Assertion failed in .*\.u_eject\.a_out_held'
LINK_DOWN_RUN      = obj/bench +test=link_down > link_down.log 2>&1
COUNT_DOWN_FIRED   = grep -q 'Assertion failed in .*\.u_output\.u_checks\.a_count_link_down'
CREDIT_OK_FIRED    = grep -q 'Assertion failed in .*\.u_alloc\.u_checks\..*a_credit_ok_exact'

# Sign-off runs its mutants on a netlist, which has no assertions. Each
# survivor below must fire an RTL assertion of its own instance, and the RTL
# must pass the same run with assertions on: the top's 96 of release 1.2
# the bypass order of its queue, the partition's 11 (its last prefetch entry
# loading with the entry empty) the last entry's load check, the top's 11
# (the local output register loading in every cycle) its hold check, and the
# partition's 94 (VC 3's count left at 2 by a flit sent in the last up
# cycle) the check of tb/formal/link_output_checks.sv that every count is
# zero while the link is down, and the top's 31 (a count of 2 refused with
# fewer than two grants pending, which only slows the allocator) the check
# of tb/formal/alloc_checks.sv that the credit rule holds exactly. The top's
# 10 of release 1.6's draw is the 11 of earlier releases.
assertion-mutants: $(BENCH_COPY)
	$(call assertion_bench,assertion_rtl,)
	cd $(FORMAL)/assertion_rtl && $(STALL_RUN)
	grep -q '^BENCH PASS' $(FORMAL)/assertion_rtl/stall_stream.log
	! grep -q 'Assertion failed' $(FORMAL)/assertion_rtl/stall_stream.log
	$(call assertion_bench,felis_rtr_96,tb/formal/mutants/felis_rtr_96.patch)
	cd $(FORMAL)/felis_rtr_96 && $(STALL_RUN) || true
	$(BYPASS_ORDER_FIRED) $(FORMAL)/felis_rtr_96/stall_stream.log
	@echo "assertion mutant felis_rtr_96: a_bypass_order fired, RTL passed"
	cd $(FORMAL)/assertion_rtl && $(LOCAL_RUN)
	grep -q '^BENCH PASS' $(FORMAL)/assertion_rtl/local_ready.log
	! grep -q 'Assertion failed' $(FORMAL)/assertion_rtl/local_ready.log
	$(call assertion_bench,rtr_port_11,tb/formal/mutants/rtr_port_11.patch)
	cd $(FORMAL)/rtr_port_11 && $(STALL_RUN_ALL) || true
	$(LAST_LOAD_FIRED) $(FORMAL)/rtr_port_11/stall_stream.log
	@echo "assertion mutant rtr_port_11: a_last_load_held fired, RTL passed"
	$(call assertion_bench,felis_rtr_11,tb/formal/mutants/felis_rtr_11.patch)
	cd $(FORMAL)/felis_rtr_11 && $(LOCAL_RUN) || true
	$(OUT_HELD_FIRED) $(FORMAL)/felis_rtr_11/local_ready.log
	@echo "assertion mutant felis_rtr_11: a_out_held fired, RTL passed"
	cd $(FORMAL)/assertion_rtl && $(LINK_DOWN_RUN)
	grep -q '^BENCH PASS' $(FORMAL)/assertion_rtl/link_down.log
	! grep -q 'Assertion failed' $(FORMAL)/assertion_rtl/link_down.log
	$(call assertion_bench,rtr_port_94,tb/formal/mutants/rtr_port_94.patch)
	cd $(FORMAL)/rtr_port_94 && $(LINK_DOWN_RUN) || true
	$(COUNT_DOWN_FIRED) $(FORMAL)/rtr_port_94/link_down.log
	@echo "assertion mutant rtr_port_94: a_count_link_down fired, RTL passed"
	$(call assertion_bench,felis_rtr_31,tb/formal/mutants/felis_rtr_31.patch)
	cd $(FORMAL)/felis_rtr_31 && $(STALL_RUN) || true
	$(CREDIT_OK_FIRED) $(FORMAL)/felis_rtr_31/stall_stream.log
	@echo "assertion mutant felis_rtr_31: a_credit_ok_exact fired, RTL passed"

# A mutant that turns the bypass off keeps the order, so the check must fail
test-assertion-mutants: $(BENCH_COPY)
	$(call assertion_bench,assertion_bad,tests/cases/assertion_mutant_bad.patch)
	cd $(FORMAL)/assertion_bad && $(STALL_RUN) || true
	! $(BYPASS_ORDER_FIRED) $(FORMAL)/assertion_bad/stall_stream.log

# ----------------------------------------------------------------------------
# Equivalence with release 1.2
# ----------------------------------------------------------------------------

# Release 1.3 moved late terms of three modules to the last gate, for timing
# at 909 ps, without changing their function. Each is proved equal to its
# release 1.2 source, taken from the history, the prefetch at every depth
# behind the queue's bypass, whose room check its new input leaves out.
RELEASE_BASE  := fc77473
RELEASE_EQUIV := $(FORMAL)/release_equiv

.PHONY: equiv-release test-equiv-release

# $(call release_source,FILE,MODULE): FILE of release 1.2 with its module renamed
define release_source
	@mkdir -p $(RELEASE_EQUIV)
	git show $(RELEASE_BASE):rtl/$(1).sv | sed 's/^module $(1)$$/module $(2)/' > $(RELEASE_EQUIV)/$(2).sv
endef

# $(call module_equiv,MODULE,NEW_OUTPUTS): the module against release 1.2's,
# on every output that release had. The link input's link_up_next is new
# in release 1.6.
define module_equiv
	tb/formal/release_equiv.sh $(1) $(RELEASE_EQUIV)/$(1).sv rtl/$(1).sv "" "$(2)" > $(RELEASE_EQUIV)/$(1).log 2>&1 \
	  || { grep -h "ERROR" $(RELEASE_EQUIV)/$(1).log; exit 1; }
	@echo "release equivalence $(1): PASS"
endef

# $(call prefetch_equiv,PREFETCH_SOURCE)
define prefetch_equiv
	for depth in 1 2 3; do \
	  tb/formal/release_equiv.sh prefetch_pair "$(RELEASE_EQUIV)/rtr_prefetch_release.sv tb/formal/prefetch_release_wrap.sv" \
	    "$(1) tb/formal/prefetch_wrap.sv" "-G DEPTH=$$depth" > $(RELEASE_EQUIV)/prefetch_$$depth.log 2>&1 \
	    || { grep -h "ERROR" $(RELEASE_EQUIV)/prefetch_$$depth.log; exit 1; }; \
	  echo "release equivalence rtr_prefetch depth $$depth: PASS"; \
	done
endef

equiv-release:
	$(call release_source,rtr_link_input,rtr_link_input)
	$(call release_source,rtr_eject,rtr_eject)
	$(call release_source,rtr_prefetch,rtr_prefetch_release)
	$(call module_equiv,rtr_link_input,link_up_next)
	$(call module_equiv,rtr_eject,)
	$(call prefetch_equiv,rtl/rtr_prefetch.sv)

# A prefetch whose shifting entries no longer open on the pop must fail
test-equiv-release:
	$(call release_source,rtr_prefetch,rtr_prefetch_release)
	cp rtl/rtr_prefetch.sv $(RELEASE_EQUIV)/rtr_prefetch_bad.sv
	patch -s -F0 $(RELEASE_EQUIV)/rtr_prefetch_bad.sv tests/cases/equiv_release_prefetch_bad.patch
	! ( $(call prefetch_equiv,$(RELEASE_EQUIV)/rtr_prefetch_bad.sv) )
	@echo "test-equiv-release: the prefetch without the pop in its enable was rejected"

# ----------------------------------------------------------------------------
# Route constants
# ----------------------------------------------------------------------------

# Every configuration of the route constants against their definitions. The
# bench's configurations leave the top's survivor 7 (bit 3 of the torus
# height stuck at 1) unseen, and this run must fail on it.
ROUTE_CONFIG_RUN = $(FORMAL)/route_config

.PHONY: route-config test-route-config

# $(call route_config_bench,FOLDER,SOURCE)
define route_config_bench
	@rm -rf $(1) && mkdir -p $(1)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module route_config_tb --Mdir $(1)/obj -o bench \
	  rtl/rtr_pkg.sv $(2) tb/route_config_tb.sv > $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; exit 1)
	$(1)/obj/bench > $(1)/run.log 2>&1 || true
	@grep -h "^ROUTE CONFIG" $(1)/run.log || echo "route config: no verdict in $(1)/run.log"
endef

route-config:
	$(call route_config_bench,$(ROUTE_CONFIG_RUN)/rtl,rtl/rtr_route_config.sv)
	grep -q "^ROUTE CONFIG PASS" $(ROUTE_CONFIG_RUN)/rtl/run.log

test-route-config:
	@rm -rf $(ROUTE_CONFIG_RUN)/felis_rtr_7_source && mkdir -p $(ROUTE_CONFIG_RUN)/felis_rtr_7_source/rtl
	cp rtl/rtr_route_config.sv $(ROUTE_CONFIG_RUN)/felis_rtr_7_source/rtl/
	cd $(ROUTE_CONFIG_RUN)/felis_rtr_7_source && patch -s -p1 -F0 < $(CURDIR)/tb/formal/mutants/felis_rtr_7.patch
	$(call route_config_bench,$(ROUTE_CONFIG_RUN)/felis_rtr_7,$(ROUTE_CONFIG_RUN)/felis_rtr_7_source/rtl/rtr_route_config.sv)
	grep -q "^ROUTE CONFIG FAIL" $(ROUTE_CONFIG_RUN)/felis_rtr_7/run.log
	@echo "test-route-config: survivor 7 of the top failed the route constants"
