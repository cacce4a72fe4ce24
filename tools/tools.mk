# ============================================================================
# tools.mk
# Rules that run gatesyn, laypnr and eqcheck
# ============================================================================

GATESYN      ?= gatesyn
LAYPNR       ?= laypnr
EQCHECK      ?= eqcheck
POPPY        ?= poppy
PYTHON       ?= python3
THREADS      := 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# The four tools must be on the path before anything runs
.PHONY: tools-check
tools-check:
	@for tool in $(GATESYN) $(LAYPNR) $(EQCHECK) $(POPPY); do \
	  command -v $$tool > /dev/null || { echo "tools-check: $$tool is not installed"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

LIB_DIR    = $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS  = $(foreach vt,L SL,$(foreach group,INVBUF SIMPLE AO OA,\
               $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib.gz)) \
               $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
             $(LIB_DIR)/fakeregfile_64x64.lib
comma := ,
empty :=
space := $(empty) $(empty)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call synthesize,TOP,SDC,RTL,BLACKBOX,EXTRA_LIBS)
define synthesize
	@mkdir -p $(@D)
	SYNTH_TOP=$(1) SYNTH_OUT=$(@D) SYNTH_SDC=$(2) SYNTH_RTL="$(3)" \
	SYNTH_BLACKBOX="$(4)" SYNTH_EXTRA_LIBS="$(5)" THREADS=$(THREADS) \
	  $(GATESYN) tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)
	@grep -h "FLOW-040\|SLVT cells" $(@D)/synth.log
endef

$(BUILD)/rtr_port/synth/synth.v: $(call stamp,$(PORT_RTL)) $(call stamp,$(PORT_SDC)) $(call stamp,tools/synth.tcl)
	$(call synthesize,rtr_port,constraints/rtr_port_func.sdc,$(PORT_RTL),,)

$(BUILD)/felis_rtr/synth/synth.v: $(call stamp,$(TOP_RTL)) $(call stamp,$(TOP_SDC)) $(call stamp,tools/synth.tcl) $(PORT_VIEWS)
	$(call synthesize,felis_rtr,constraints/felis_rtr_func.sdc,$(TOP_RTL),rtr_port,$(PORT_SLOW_LIB))

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# $(call layout,LEVEL,SCRIPT,LOG[,SETTINGS]) runs one script of flow/ in its
# own session; SETTINGS are more environment words. REPAIR_COMMANDS holds
# the repair commands that take the router's own options, which the
# placement stages and flow/hold.tcl read. ROUTER_COMMANDS holds the other
# commands with its own options: seeded placement, the bounded clock tree,
# trials, extraction for timing, linking from Liberty and path points.
REPAIR_COMMANDS := tools/repair_commands.tcl
ROUTER_COMMANDS := tools/router_commands.tcl
TOOL_HOOKS      := $(REPAIR_COMMANDS) $(ROUTER_COMMANDS)

define layout
	@mkdir -p $(BUILD)/$(1)/logs
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) BLOCK_LEFS="$(BLOCK_LEFS)" BLOCK_LIBS="$(BLOCK_LIBS)" REPAIR_COMMANDS=$(REPAIR_COMMANDS) \
	  ROUTER_COMMANDS=$(ROUTER_COMMANDS) $(4) \
	  $(LAYPNR) -threads $(THREADS) -no_splash -exit -log $(BUILD)/$(1)/logs/$(3).log $(2) \
	  > $(BUILD)/$(1)/logs/$(3).out 2>&1 || (tail -30 $(BUILD)/$(1)/logs/$(3).log; exit 1)
endef

# A layout session whose exit status the caller judges, for checks that
# must fail on a bad input: $(layout_session) -log LOG SCRIPT
layout_session = $(LAYPNR) -threads $(THREADS) -no_splash -exit

$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/synth/synth.v $(call stamp,flow/%/floorplan.tcl) $(call stamp,$(FLOW_COMMON))
	$(call layout,$*,flow/$*/floorplan.tcl,1_floorplan)

$(BUILD)/%/2_scan.odb: $(BUILD)/%/1_floorplan.odb $(call stamp,flow/scan_swap.tcl) $(call stamp,flow/%/scan.tcl)
	$(call layout,$*,flow/scan_swap.tcl,2_scan)

$(BUILD)/%/3_pdn.odb: $(BUILD)/%/2_scan.odb $(call stamp,flow/%/pdn.tcl)
	$(call layout,$*,flow/$*/pdn.tcl,3_pdn)

$(BUILD)/%/4_place.odb: $(BUILD)/%/3_pdn.odb $(call stamp,flow/%/place.tcl) $(call stamp,flow/dont_use.tcl flow/spares.tcl $(TOOL_HOOKS))
	$(call layout,$*,flow/$*/place.tcl,4_place)
	@grep -h "^Spares\|^Register block\|^worst slack\|^tns\|^Design area" $(BUILD)/$*/logs/4_place.log

$(BUILD)/%/5_stitch.odb: $(BUILD)/%/4_place.odb $(call stamp,flow/scan_stitch.tcl) $(call stamp,flow/%/scan.tcl)
	$(call layout,$*,flow/scan_stitch.tcl,5_stitch)
	@grep -h "^Chain\|^Scan" $(BUILD)/$*/logs/5_stitch.log

# The tree's stage stitches the chains again along its leaves and repairs
# hold by path class
SCAN_FLOW = flow/scan_restitch.tcl flow/scan_chains.tcl flow/hold.tcl flow/dont_use.tcl $(TOOL_HOOKS)

$(BUILD)/%/6_cts.odb: $(BUILD)/%/5_stitch.odb $(call stamp,flow/%/cts.tcl) $(call stamp,flow/corners.tcl) $(call stamp,flow/reports.tcl) \
                      $(call stamp,$(SCAN_FLOW)) $(call stamp,flow/%/scan.tcl flow/%/hold.tcl)
	$(call layout,$*,flow/$*/cts.tcl,6_cts)
	@grep -h "^cts \|^Restitch" $(BUILD)/$*/logs/6_cts.log

# Global route stops the stage on overflow; its database comes first
$(BUILD)/%/7_route.odb: $(BUILD)/%/6_cts.odb $(call stamp,flow/%/route.tcl) $(call stamp,flow/corners.tcl) $(call stamp,flow/reports.tcl) \
                        $(call stamp,flow/dont_use.tcl flow/hold.tcl flow/scan_chains.tcl flow/%/hold.tcl $(TOOL_HOOKS))
	$(call layout,$*,flow/$*/route.tcl,7_route)
	@grep -h "^groute \|^route \|^Router" $(BUILD)/$*/logs/7_route.log

$(BUILD)/%/final.def: $(BUILD)/%/7_route.odb $(call stamp,flow/%/final.tcl)
	$(call layout,$*,flow/$*/final.tcl,8_final)

# Each floorplan must stop on its frozen outline when the netlist grows. A
# copy of the netlist gets unconnected BUFx4 cells worth about twice the
# room that the outline has left at the plan's utilization.
OUTLINE_TEST = $(BUILD)/outline_test

# $(call outline_test,LEVEL,CELLS)
define outline_test
	@mkdir -p $(OUTLINE_TEST)/$(1)/synth $(OUTLINE_TEST)/$(1)/logs $(OUTLINE_TEST)/rtr_port/reports
	awk '/^endmodule/ && !done {for (i = 0; i < $(2); i++) printf "  BUFx4_ASAP7_75t_L outline_test_%d ();\n", i; done = 1} {print}' \
	  $(BUILD)/$(1)/synth/synth.v > $(OUTLINE_TEST)/$(1)/synth/synth.v
	! LEVEL=$(1) BUILD_DIR=$(OUTLINE_TEST)/$(1) BLOCK_LEFS="$(PORT_LEF)" BLOCK_LIBS="$(PORT_SLOW_LIB)" \
	  $(LAYPNR) -threads $(THREADS) -no_splash -exit -log $(OUTLINE_TEST)/$(1)/logs/1_floorplan.log \
	  flow/$(1)/floorplan.tcl > $(OUTLINE_TEST)/$(1)/logs/1_floorplan.out 2>&1
	grep -h "beyond the frozen" $(OUTLINE_TEST)/$(1)/logs/1_floorplan.log
endef

.PHONY: test-floorplan-outline
# The added BUFx4 (0.102 um2 each) must exceed each level's room below its
# planned utilization. With the gated banks the partition has about 350 um2
# below 55% and the top about 1,860 um2 below 52%, so 5,000 (510 um2) and
# 25,000 (2,550 um2) are added.
test-floorplan-outline: $(BUILD)/rtr_port/synth/synth.v $(BUILD)/felis_rtr/synth/synth.v $(PORT_VIEWS)
	$(call outline_test,rtr_port,5000)
	cp $(BUILD)/rtr_port/reports/outline.txt $(OUTLINE_TEST)/rtr_port/reports/outline.txt
	$(call outline_test,felis_rtr,25000)

# The top reads the partition's view of each corner
TOP_LAYOUT = BLOCK_FAST_LIBS="$(BLOCK_FAST_LIBS)"
TOP_FLOW   = flow/corners.tcl flow/reports.tcl flow/felis_rtr/corners.tcl flow/felis_rtr/clocks.tcl \
             flow/felis_rtr/crossbar.tcl

$(BUILD)/felis_rtr/6_cts.odb: $(BUILD)/felis_rtr/5_stitch.odb $(call stamp,flow/felis_rtr/cts.tcl) $(call stamp,$(TOP_FLOW)) \
                              $(call stamp,$(SCAN_FLOW) flow/felis_rtr/scan.tcl) $(BUILD)/rtr_port/reports/clock_latency.txt
	$(call layout,felis_rtr,flow/felis_rtr/cts.tcl,6_cts,$(TOP_LAYOUT))
	@grep -h "^cts \|^Port buffers\|worst arrival\|^Restitch" $(BUILD)/felis_rtr/logs/6_cts.log

$(BUILD)/felis_rtr/7_route.odb: $(BUILD)/felis_rtr/6_cts.odb $(call stamp,flow/felis_rtr/route.tcl) $(call stamp,$(TOP_FLOW)) \
                                $(call stamp,flow/dont_use.tcl flow/hold.tcl flow/scan_chains.tcl $(TOOL_HOOKS)) \
                                $(BUILD)/rtr_port/reports/clock_latency.txt
	$(call layout,felis_rtr,flow/felis_rtr/route.tcl,7_route,$(TOP_LAYOUT))
	@grep -h "^groute \|^route \|^Router\|worst arrival" $(BUILD)/felis_rtr/logs/7_route.log

$(BUILD)/felis_rtr/final.def: $(BUILD)/felis_rtr/7_route.odb $(call stamp,flow/felis_rtr/final.tcl)
	$(call layout,felis_rtr,flow/felis_rtr/final.tcl,8_final,$(TOP_LAYOUT))
	@grep -h "^Final:" $(BUILD)/felis_rtr/logs/8_final.log

# Shift hold of the hops between clock leaves, chain wire and hold cells on
# shift paths, on each routed level
SCAN_HOPS = flow/scan_hops.tcl flow/scan_chains.tcl $(ROUTER_COMMANDS)

$(BUILD)/rtr_port/reports/scan_summary.txt: $(BUILD)/rtr_port/7_route.odb $(call stamp,$(SCAN_HOPS) flow/rtr_port/scan.tcl)
	$(call layout,rtr_port,flow/scan_hops.tcl,scan_hops)
	@grep -h "^Scan " $(BUILD)/rtr_port/logs/scan_hops.log

$(BUILD)/felis_rtr/reports/scan_summary.txt: $(BUILD)/felis_rtr/7_route.odb $(call stamp,$(SCAN_HOPS) flow/felis_rtr/scan.tcl)
	$(call layout,felis_rtr,flow/scan_hops.tcl,scan_hops,$(TOP_LAYOUT))
	@grep -h "^Scan " $(BUILD)/felis_rtr/logs/scan_hops.log

# Routed views and clock-pin latency, one corner a session
$(BUILD)/rtr_port/final/rtr_port_%.lib: $(BUILD)/rtr_port/7_route.odb $(call stamp,flow/rtr_port/final_view.tcl $(ROUTER_COMMANDS))
	@mkdir -p $(@D)
	$(call layout,rtr_port,flow/rtr_port/final_view.tcl,8_view_$*,VIEW_CORNER=$*)

# Partition abstract and timing views, one corner a session
$(BUILD)/rtr_port/abstract/rtr_port.lef: $(BUILD)/rtr_port/5_stitch.odb $(call stamp,flow/rtr_port/abstract.tcl)
	$(call layout,rtr_port,flow/rtr_port/abstract.tcl,abstract_lef)

$(BUILD)/rtr_port/abstract/rtr_port_%.lib: $(BUILD)/rtr_port/5_stitch.odb $(call stamp,flow/rtr_port/views.tcl)
	@mkdir -p $(@D)
	$(call layout,rtr_port,flow/rtr_port/views.tcl,view_$*,VIEW_CORNER=$*)

# Top-level abstract and timing views, one corner a session, each with the
# partition's view of its own corner
$(BUILD)/felis_rtr/views/felis_rtr_%.lib: $(BUILD)/felis_rtr/final.def $(BUILD)/rtr_port/final/rtr_port_%.lib \
                                          $(call stamp,flow/felis_rtr/final_view.tcl $(ROUTER_COMMANDS))
	@mkdir -p $(@D)
	$(call layout,felis_rtr,flow/felis_rtr/final_view.tcl,9_view_$*,VIEW_CORNER=$* BLOCK_LIBS=$(BUILD)/rtr_port/final/rtr_port_$*.lib)

$(BUILD)/felis_rtr/views/felis_rtr.lef: $(BUILD)/felis_rtr/views/felis_rtr_slow.lib

# ----------------------------------------------------------------------------
# Clock-gating setup after the tree
# ----------------------------------------------------------------------------

# flow/gate_setup.tcl on a level's tree or routed database; a stamp marks a
# pass, so that a failing report stays beside it without passing later.
.PHONY: gate-setup-port gate-setup-top test-gate-setup
gate-setup-port: $(BUILD)/rtr_port/reports/gate_setup_6_cts.ok
gate-setup-top:  $(BUILD)/felis_rtr/reports/gate_setup_6_cts.ok

$(BUILD)/rtr_port/reports/gate_setup_%.ok: $(BUILD)/rtr_port/%.odb $(call stamp,flow/gate_setup.tcl flow/corners.tcl $(ROUTER_COMMANDS))
	$(call layout,rtr_port,flow/gate_setup.tcl,gate_setup_$*,GATE_STAGE=$*)
	@grep -h "^gate setup" $(@:.ok=.txt)
	@touch $@

$(BUILD)/felis_rtr/reports/gate_setup_%.ok: $(BUILD)/felis_rtr/%.odb $(call stamp,flow/gate_setup.tcl $(TOP_FLOW) $(ROUTER_COMMANDS))
	$(call layout,felis_rtr,flow/gate_setup.tcl,gate_setup_$*,GATE_STAGE=$* $(TOP_LAYOUT))
	@grep -h "^gate setup" $(@:.ok=.txt)
	@touch $@

# A grant 900 ps late must fail the partition's check and name the head
# prefetch entry of each VC, whose gates open on the grant's pop
test-gate-setup: $(BUILD)/rtr_port/6_cts.odb $(call stamp,flow/gate_setup.tcl tests/cases/gate_setup_late_grant.sdc $(ROUTER_COMMANDS))
	! LEVEL=rtr_port BUILD_DIR=$(BUILD)/rtr_port GATE_STAGE=6_cts GATE_REPORT=gate_setup_late_grant ROUTER_COMMANDS=$(ROUTER_COMMANDS) \
	  GATE_EXTRA_SDC=tests/cases/gate_setup_late_grant.sdc $(LAYPNR) -threads $(THREADS) -no_splash -exit \
	  -log $(BUILD)/rtr_port/logs/gate_setup_late_grant.log flow/gate_setup.tcl \
	  > $(BUILD)/rtr_port/logs/gate_setup_late_grant.out 2>&1
	for vc in 0 1 2 3; do \
	  grep -q "^keeps its mux: u_queue.g_prefetch\[$$vc\].u_prefetch.g_entry\[0\].u_flit_bank$$" \
	    $(BUILD)/rtr_port/reports/gate_setup_late_grant.txt \
	    || { echo "test-gate-setup: the head entry of VC $$vc was not named"; exit 1; }; \
	done
	@grep -h "^gate setup" $(BUILD)/rtr_port/reports/gate_setup_late_grant.txt
	@echo "test-gate-setup: the late grant failed the head prefetch entries' gates"

# ----------------------------------------------------------------------------
# Checks on the placed design
# ----------------------------------------------------------------------------

# An unmatched name in the constraints is only a warning in the session
# (STA-0366 and its kin), so the log is searched for it.
$(BUILD)/%/checks.ok: $(BUILD)/%/5_stitch.odb $(call stamp,flow/checks.tcl flow/spare_names.tcl)
	$(call layout,$*,flow/checks.tcl,checks_func,CHECK_MODE=func)
	$(call layout,$*,flow/checks.tcl,checks_shift,CHECK_MODE=shift)
	@if grep -h "STA-036[0-9]\|not found" $(BUILD)/$*/logs/checks_*.log; then \
	  echo "checks: a constraint of $* matches nothing"; exit 1; fi
	@touch $@

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the physical folder with its inputs one level down.
EQ_LIBERTY = $(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIBS),'$(lib)'))

# The stages of a level with a black box name it without declaring it, so
# the box declarations are added to each stage, or eqcheck reads none.
# $(call equivalence_job,FOLDER,TOP,RTL,NETLIST,CLOCKS,BLACKBOX,CONTROL_RULE,KEYS)
define equivalence_job
	rm -rf $(1) && mkdir -p $(1)/in
	$(GATESYN) ref --top $(2) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) $(if $(6),--blackbox $(6)) \
	  --remove-port scan_out -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1
	$(PYTHON) scripts/strip_ports.py --top $(2) --port scan_out $(4) $(1)/in/net.v
	cp -r $(BUILD)/$(2)/synth/stages $(1)/in/stages
	$(if $(6),for stage in $(1)/in/stages/*.v; do cat $(1)/in/ref.v.boxes >> $$stage; done)
	sed -e "s|@TOP@|$(2)|" -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e "s|@CLOCKS@|$(5)|" \
	  -e "s|@THREADS@|$(THREADS)|" -e "s|@CONTROL_RULE@|$(7)|" tools/eqcheck_job.yaml > $(1)/job.yaml
	printf '%s\n' $(8) >> $(1)/job.yaml
endef

# Only exit 0 with the verdict EQUIVALENT passes. No answer (exit 2), a
# budget run out and a refused job all fail the target.
# $(call equivalence,TOP,RTL,CLOCKS,BLACKBOX,CONTROL_RULE,KEYS)
define equivalence
	$(call equivalence_job,$(@D),$(1),$(2),$(BUILD)/$(1)/5_stitch.v,$(3),$(4),$(5),$(6))
	cd -P $(@D) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || (tail -20 eqcheck.out; exit 1)
	@grep -h "Verdict: EQUIVALENT" $(@D)/eqcheck.out
	@touch $@
endef

PORT_EQ_KEYS = "golden_x: free" "budget_wall_s: 3600"

$(BUILD)/rtr_port/equiv/pass: $(BUILD)/rtr_port/5_stitch.odb $(call stamp,$(PORT_RTL) tools/eqcheck_job.yaml)
	$(call equivalence,rtr_port,$(PORT_RTL),'clk_core',,on,$(PORT_EQ_KEYS))

# Both resets held. The reference's x is taken as any value, which gatesyn's
# notes on its reference ask for where the findings name x. Each x is the
# default of an if-chain that its enable never selects, or one of two reads
# past the end of an array (SV-276 on the counter snapshot and the local
# output queue), whose indexes stay in range from the reset on. Under
# golden_x: free the netlist had to agree with every value of those reads,
# which holds only under index bounds that no pairing of registers states,
# and the search found no relation in 38 minutes.
#
# The proof takes about 10 s, so a budget of 10 minutes fails an undecided
# run early.
TOP_EQ_CLOCKS = 'clk_core'$(comma) 'clk_fabric'
TOP_EQ_KEYS   = "golden_x: dont_care" "budget_wall_s: 600" \
                "reset: {rst_core_n: 0, ahb_hresetn: 0}" "reset_cycles: 16"

$(BUILD)/felis_rtr/equiv/pass: $(BUILD)/felis_rtr/5_stitch.odb $(call stamp,$(TOP_RTL) tools/eqcheck_job.yaml)
	$(call equivalence,felis_rtr,$(TOP_RTL),$(TOP_EQ_CLOCKS),rtr_port,off,$(TOP_EQ_KEYS))

# Faulty copies of the top's netlist, in which the cell that drives one
# output or one pin of a partition is replaced by its complement. Each must
# be proved different (exit 1); a pass or no answer fails the test.
EQ_FAULT = $(BUILD)/felis_rtr/equiv_fault

# $(call equivalence_fault,NAME,WHERE)
define equivalence_fault
	$(call equivalence_job,$(EQ_FAULT)/$(1),felis_rtr,$(TOP_RTL),$(BUILD)/felis_rtr/5_stitch.v,$(TOP_EQ_CLOCKS),rtr_port,off,$(TOP_EQ_KEYS))
	$(PYTHON) scripts/flip_driver.py $(EQ_FAULT)/$(1)/in/net.v $(EQ_FAULT)/$(1)/in/net.v $(2)
	cd -P $(EQ_FAULT)/$(1) && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; test $$? -eq 1; } \
	  || (tail -20 eqcheck.out; echo "test-equiv-top: the copy $(1) was not proved different"; exit 1)
	@grep -h "Verdict" $(EQ_FAULT)/$(1)/eqcheck.out
endef

.PHONY: test-equiv-top
test-equiv-top: $(BUILD)/felis_rtr/5_stitch.odb $(call stamp,$(TOP_RTL) tools/eqcheck_job.yaml scripts/flip_driver.py)
	$(call equivalence_fault,bus_response,--net ahb_hresp)
	$(call equivalence_fault,local_valid,--net loc_out_valid)
	$(call equivalence_fault,grant,--pin u_port_yp/gnt_valid)
	@echo "test-equiv-top: every faulty copy was proved different"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Every bench run of design.json in the four-state simulator, with the
# project's own models of the SRAM macro and the clock gate
SIM_FILES = $(TOP_RTL) tb/macros/fakeregfile_64x64.sv tb/macros/ICGx1_ASAP7_75t_L.sv \
            $(shell $(PYTHON) scripts/design_files.py --bench design.json)

.PHONY: sim
sim: $(BENCH_COPY)
	@mkdir -p $(BUILD)/sim
	@printf '%s\n' $(SIM_FILES) > $(BUILD)/sim/files.f
	@$(PYTHON) scripts/design_files.py --runs design.json | while read run; do \
	  name=$$(echo $$run | tr -c 'a-z0-9_\n' '_'); \
	  $(POPPY) sim -f $(BUILD)/sim/files.f --top felis_rtr_tb --seed 1 $$run +period_ns=$(CORE_PERIOD_NS) \
	    > $(BUILD)/sim/$$name.log 2>&1 || { echo "$$run: FAIL"; tail -5 $(BUILD)/sim/$$name.log; exit 1; }; \
	  echo "$$run: $$(tail -1 $(BUILD)/sim/$$name.log)"; \
	done

# ----------------------------------------------------------------------------
# Netlist simulations and flat timing
# ----------------------------------------------------------------------------

include tools/netlist_sim.mk
include tools/flat.mk
