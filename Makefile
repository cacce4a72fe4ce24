# ============================================================================
# Makefile
# Felis-RTR synthesis, layout and checks
# ============================================================================

BUILD := build
PYTHON ?= python3

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# Stages depend on the stamps of their sources rather than on the sources.
# A stamp is rewritten only when its source's content changes, so that a
# new checkout over an existing build/ resumes at the first stage whose
# inputs differ. Every stamp is brought up to date once, as the Makefile is
# read: a stamp rule that ran for each stage would leave make free to
# remake a stage whose stamps it had just visited.
STAMPS := $(BUILD)/stamps
stamp   = $(patsubst %,$(STAMPS)/%.sha256,$(1))

STAMPED := $(shell find . \( -path ./.git -o -path ./build -o -path ./$(BUILD) -o -name __pycache__ \) -prune \
                     -o -type f -printf '%P\n')
$(shell for source in $(STAMPED); do \
          stamp=$(STAMPS)/$$source.sha256; mkdir -p $$(dirname $$stamp); \
          sha256sum $$source | cmp -s - $$stamp || sha256sum $$source > $$stamp; \
        done)

$(STAMPS)/%.sha256:
	@echo "No source $* for its content stamp" >&2; exit 1

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

PORT_RTL := $(shell $(PYTHON) scripts/design_files.py designs/rtr_port.json)
TOP_RTL  := $(shell $(PYTHON) scripts/design_files.py design.json)

# Core period of every bench run, the first clock's as sign-off takes it
CORE_PERIOD_NS := $(shell $(PYTHON) scripts/design_files.py --period design.json)
ifeq ($(CORE_PERIOD_NS),)
$(error design.json gives no core period for the bench runs)
endif

# The locked testbench and reference model with the checks of ignored writes,
# as copies that the design files name
BENCH_SRC   := $(BUILD)/bench
BENCH_PATCH := tb/felis_rtr_tb.patch
BENCH_COPY  := $(BENCH_SRC)/model/rtr_model_pkg.sv $(BENCH_SRC)/tb/felis_rtr_tb.sv
BENCH_SOURCES := tb/felis_rtr_tb.sv model/rtr_model_pkg.sv $(BENCH_PATCH)

$(BENCH_SRC)/.patched: $(call stamp,$(BENCH_SOURCES))
	rm -rf $(BENCH_SRC) && mkdir -p $(BENCH_SRC)/tb $(BENCH_SRC)/model
	cp tb/felis_rtr_tb.sv $(BENCH_SRC)/tb/
	cp model/rtr_model_pkg.sv $(BENCH_SRC)/model/
	patch -p1 -s -F0 -d $(BENCH_SRC) < $(BENCH_PATCH)
	touch $@

$(BENCH_COPY): $(BENCH_SRC)/.patched

bench-source: $(BENCH_COPY)

PORT_SDC := constraints/rtr_port_func.sdc constraints/rtr_port_shift.sdc constraints/rtr_port.sdc
TOP_SDC  := constraints/felis_rtr_func.sdc constraints/felis_rtr_shift.sdc constraints/felis_rtr.sdc

FLOW_COMMON := flow/lefs.tcl flow/libraries.tcl

# Partition views for the top level
PORT_LEF      := $(BUILD)/rtr_port/abstract/rtr_port.lef
PORT_SLOW_LIB := $(BUILD)/rtr_port/abstract/rtr_port_slow.lib
PORT_VIEWS    := $(PORT_LEF) $(PORT_SLOW_LIB) $(BUILD)/rtr_port/abstract/rtr_port_typical.lib \
                 $(BUILD)/rtr_port/abstract/rtr_port_fast.lib

# Routed partition views
PORT_FINAL_VIEWS := $(BUILD)/rtr_port/final/rtr_port.lef $(BUILD)/rtr_port/final/rtr_port_slow.lib \
                    $(BUILD)/rtr_port/final/rtr_port_typical.lib $(BUILD)/rtr_port/final/rtr_port_fast.lib

# Views that the top's layout reads from its floorplan on: final (routed)
# or abstract (placed). Synthesis of the top keeps the placed views.
TOP_PORT_VIEWS    ?= final
TOP_PORT_LEF      := $(BUILD)/rtr_port/$(TOP_PORT_VIEWS)/rtr_port.lef
TOP_PORT_SLOW_LIB := $(BUILD)/rtr_port/$(TOP_PORT_VIEWS)/rtr_port_slow.lib
TOP_PORT_FAST_LIB := $(BUILD)/rtr_port/$(TOP_PORT_VIEWS)/rtr_port_fast.lib

include tools/tools.mk
include tb/formal/formal.mk
include flow/handoff.mk
include flow/power.mk
include tools/regress.mk
include tools/mends.mk
-include model/model.mk

# Every stage's database stays, so that a run restarts from the stage
# that changed
.SECONDARY:

# The top level's sessions read the partition as a block; private keeps
# the partition's own sessions, which the top depends on, from it
$(BUILD)/felis_rtr/%: private BLOCK_LEFS = $(TOP_PORT_LEF)
$(BUILD)/felis_rtr/%: private BLOCK_LIBS = $(TOP_PORT_SLOW_LIB)
$(BUILD)/felis_rtr/%: private BLOCK_FAST_LIBS = $(TOP_PORT_FAST_LIB)
$(BUILD)/felis_rtr/1_floorplan.odb: $(TOP_PORT_LEF) $(TOP_PORT_SLOW_LIB) $(TOP_PORT_FAST_LIB)

# Each floorplan places its pins from the committed table
$(BUILD)/rtr_port/1_floorplan.odb:  $(call stamp,flow/pin_table.tcl flow/rtr_port/pins.csv)
$(BUILD)/felis_rtr/1_floorplan.odb: $(call stamp,flow/pin_table.tcl flow/felis_rtr/pins.csv)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: ci-mends synth-port synth-top place-port place-top views-port \
        cts-port route-port final-port picture-port \
        cts-top route-top final-top picture-top \
        check-port check-top equiv-port equiv-top test-check-spares test-scan-chains-spares \
        check-floorplan check-floorplan-routed test-check-floorplan ci-flow early-port early-top clean \
        check-bumps test-bump-sources check-cell-shares-top \
        bench-source ci ci-function ci-function-port ci-function-top ci-layout ci-early ci-routed picture check-cell-shares-port test-check-cell-shares \
        signoff views-top project-checks cell-growth test-cell-growth pin-map test-pin-map test-layout-picture \
        setup-classes test-setup-classes leakage-estimate test-leakage-estimate setup-classes-routed \
        handoff test-handoff-check check-xbar-hold test-xbar-hold check-restitch test-check-restitch \
        scan-hops-port scan-hops-top gate-setup-routed test-design-period pin-tables test-pin-tables \
        test-layout-digest

synth-port: $(BUILD)/rtr_port/synth/synth.v
synth-top:  $(BUILD)/felis_rtr/synth/synth.v

place-port: $(BUILD)/rtr_port/5_stitch.odb
place-top:  $(BUILD)/felis_rtr/5_stitch.odb
views-port: $(PORT_VIEWS)

cts-port:     $(BUILD)/rtr_port/6_cts.odb
route-port:   $(BUILD)/rtr_port/7_route.odb
final-port:   $(BUILD)/rtr_port/final.gds $(PORT_FINAL_VIEWS) $(BUILD)/rtr_port/reports/clock_latency.txt
picture-port: $(BUILD)/rtr_port/reports/rtr_port.png

cts-top:     $(BUILD)/felis_rtr/6_cts.odb
route-top:   $(BUILD)/felis_rtr/7_route.odb
final-top:   $(BUILD)/felis_rtr/final.gds
picture-top: $(BUILD)/felis_rtr/reports/felis_rtr_cells.png

# ----------------------------------------------------------------------------
# Routed partition hand-off
# ----------------------------------------------------------------------------

$(BUILD)/rtr_port/final/rtr_port.lef: $(BUILD)/rtr_port/final.def

# The SRAM has an abstract and no layout, so it stays empty in the GDS
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
CELL_GDS  = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
            $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(BUILD)/%/final.gds: $(BUILD)/%/final.def $(call stamp,flow/gds.py)
	klayout -zz -rd def_file=$< -rd gds_file=$@ -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(CELL_LEFS)" -rd cell_gds="$(CELL_GDS)" -rd allow_empty='fakeregfile.*' \
	  -r flow/gds.py > $(BUILD)/$*/logs/8_gds.log 2>&1 || (tail -20 $(BUILD)/$*/logs/8_gds.log; exit 1)
	@grep -h "^gds:" $(BUILD)/$*/logs/8_gds.log

$(BUILD)/rtr_port/reports/clock_latency.txt: $(BUILD)/rtr_port/final/rtr_port_slow.lib \
                                             $(BUILD)/rtr_port/final/rtr_port_fast.lib
	@printf '%-5s %9s %9s %6s %8s %8s %6s %8s %8s %6s %8s %8s\n' corner mean_ps driven_ps regs reg_min reg_max \
	  ports port_min port_max srams sram_min sram_max > $@
	@cat $(BUILD)/rtr_port/reports/clock_latency_slow.txt $(BUILD)/rtr_port/reports/clock_latency_fast.txt >> $@
	@cat $@

$(BUILD)/rtr_port/reports/rtr_port.png: $(BUILD)/rtr_port/final.def $(call stamp,flow/picture.tcl)
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(BUILD)/rtr_port/logs/picture.log 2>&1

# ----------------------------------------------------------------------------
# Routed top level
# ----------------------------------------------------------------------------

# The partitions stay empty in the first pass and take the partition's own
# GDS in the second, in all four placements
$(BUILD)/felis_rtr/final.gds: $(BUILD)/felis_rtr/final.def $(BUILD)/rtr_port/final.gds $(call stamp,flow/gds.py) $(call stamp,flow/gds_merge.py)
	klayout -zz -rd def_file=$< -rd gds_file=$(BUILD)/felis_rtr/final_cells.gds \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(CELL_LEFS) $(TOP_PORT_LEF)" \
	  -rd cell_gds="$(CELL_GDS)" -rd allow_empty='fakeregfile.*|rtr_port' \
	  -r flow/gds.py > $(BUILD)/felis_rtr/logs/8_gds.log 2>&1 || (tail -20 $(BUILD)/felis_rtr/logs/8_gds.log; exit 1)
	klayout -zz -rd gds_file=$(BUILD)/felis_rtr/final_cells.gds -rd block_gds=$(BUILD)/rtr_port/final.gds \
	  -rd out_file=$@ -r flow/gds_merge.py >> $(BUILD)/felis_rtr/logs/8_gds.log 2>&1 \
	  || (tail -20 $(BUILD)/felis_rtr/logs/8_gds.log; exit 1)
	@grep -h "^gds:" $(BUILD)/felis_rtr/logs/8_gds.log

# Placed cells of both levels, the partitions' in all four placements
$(BUILD)/felis_rtr/reports/felis_rtr_cells.png: $(BUILD)/felis_rtr/final.def $(BUILD)/rtr_port/final.def \
                                                $(BUILD)/rtr_port/final/rtr_port.lef $(call stamp,scripts/layout_picture.py)
	@mkdir -p $(@D)
	$(PYTHON) scripts/layout_picture.py $(BUILD)/felis_rtr/final.def $(BUILD)/rtr_port/final.def \
	  $(addprefix --lef ,$(CELL_LEFS) $(BUILD)/rtr_port/final/rtr_port.lef) --png $@ > $(@:.png=.txt)

# The picture must fail on a DEF whose component count differs from its
# header, and on a missing DEF
test-layout-picture:
	@mkdir -p $(BUILD)
	$(PYTHON) scripts/layout_picture.py tests/cases/layout_picture_count.def tests/cases/layout_picture_count.def \
	  $(addprefix --lef ,$(CELL_LEFS)) --png $(BUILD)/layout_picture_bad.png > $(BUILD)/layout_picture_bad.log 2>&1; \
	  test $$? -eq 1 && grep -q 'COMPONENTS declares 4, 3 read' $(BUILD)/layout_picture_bad.log
	$(PYTHON) scripts/layout_picture.py $(BUILD)/layout_picture_missing.def tests/cases/layout_picture_count.def \
	  $(addprefix --lef ,$(CELL_LEFS)) --png $(BUILD)/layout_picture_bad.png > $(BUILD)/layout_picture_bad.log 2>&1; \
	  test $$? -eq 1 && grep -q 'cannot read DEF' $(BUILD)/layout_picture_bad.log

check-port: $(BUILD)/rtr_port/checks.ok
check-top:  $(BUILD)/felis_rtr/checks.ok

# The gate on the placed design with spare groups added to the placed
# partition: complete groups and a spare flop left open pass, a flop of the
# logic left open and a spare-named flop of another master fail
SPARE_CASES = $(BUILD)/spare_cases
SPARE_CHECK = LEVEL=rtr_port CHECK_MODE=func REPAIR_COMMANDS=$(REPAIR_COMMANDS) ROUTER_COMMANDS=$(ROUTER_COMMANDS) \
              $(layout_session)

# $(call spare_case,FAULT,EXIT,PATTERN)
define spare_case
	$(call layout,spare_cases/rtr_port_$(1),tests/cases/spare_insert.tcl,insert,LEVEL=rtr_port SPARE_GROUPS=3 \
	  SPARE_FAULT=$(1) SPARE_CLOCK=clk_core SPARE_DB_IN=$(BUILD)/rtr_port/5_stitch.odb)
	@grep -h "^spare insert:" $(SPARE_CASES)/rtr_port_$(1)/logs/insert.log
	@BUILD_DIR=$(SPARE_CASES)/rtr_port_$(1) $(SPARE_CHECK) -log $(SPARE_CASES)/rtr_port_$(1)/logs/checks.log \
	  flow/checks.tcl > $(SPARE_CASES)/rtr_port_$(1)/logs/checks.out 2>&1; status=$$?; \
	grep -h "^checks:\|^CHECK" $(SPARE_CASES)/rtr_port_$(1)/logs/checks.log; \
	if [ $$status -ne $(2) ] || ! grep -q "$(3)" $(SPARE_CASES)/rtr_port_$(1)/logs/checks.log; then \
	  echo "test-check-spares: case $(1) gave exit $$status, not $(2) with '$(3)'"; exit 1; fi
endef

test-check-spares: $(BUILD)/rtr_port/5_stitch.odb
	$(call spare_case,none,0,^CHECK PASS: rtr_port (func))
	$(call spare_case,open,0,^checks: unconstrained endpoints in func: 0, spare flops apart: 1)
	$(call spare_case,endpoint,1,^CHECK FAIL: 1 unconstrained endpoints in func)
	$(call spare_case,master,1,^CHECK FAIL: spare_g[0-9]*_dff is a DFFHQNx2_ASAP7_75t_L, not a DFFHQNx1 spare)

equiv-port: $(BUILD)/rtr_port/equiv/pass
equiv-top:  $(BUILD)/felis_rtr/equiv/pass

# Floorplan and scan targets, the committed pin and spare tables and the
# die links of each level, placed and routed
PORT_TABLES = flow/rtr_port/pins.csv flow/rtr_port/spares.csv
TOP_TABLES  = flow/felis_rtr/pins.csv flow/felis_rtr/spares.csv

FLOORPLAN_PORT = $(PYTHON) scripts/check_floorplan.py --level rtr_port \
                 --pins flow/rtr_port/pins.csv --spares flow/rtr_port/spares.csv
FLOORPLAN_DIE  = $(PYTHON) scripts/check_floorplan.py --level felis_rtr --pins flow/felis_rtr/pins.csv \
                 --partition-pins flow/rtr_port/pins.csv --partition-lef $(TOP_PORT_LEF)
FLOORPLAN_TOP  = $(FLOORPLAN_DIE) --spares flow/felis_rtr/spares.csv

check-floorplan: $(BUILD)/rtr_port/5_stitch.odb $(BUILD)/felis_rtr/5_stitch.odb $(PORT_TABLES) $(TOP_TABLES)
	$(FLOORPLAN_PORT) $(BUILD)/rtr_port/5_stitch.def
	$(FLOORPLAN_TOP) $(BUILD)/felis_rtr/5_stitch.def

check-floorplan-routed: $(BUILD)/rtr_port/final.def $(BUILD)/felis_rtr/final.def $(PORT_TABLES) $(TOP_TABLES)
	$(FLOORPLAN_PORT) $(BUILD)/rtr_port/final.def
	$(FLOORPLAN_TOP) $(BUILD)/felis_rtr/final.def

# Hold-buffer and SLVT shares of the routed partition, and the check on its
# kept bad input, which must fail
CELL_SHARE_LEFS = --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

check-cell-shares-port: $(BUILD)/rtr_port/final.def
	$(PYTHON) scripts/check_cell_shares.py $< $(CELL_SHARE_LEFS)

test-check-cell-shares:
	! $(PYTHON) scripts/check_cell_shares.py tests/cases/cell_shares_bad.def $(CELL_SHARE_LEFS)
	$(PYTHON) scripts/check_cell_shares.py tests/cases/cell_shares_spares.def $(CELL_SHARE_LEFS) \
	  | grep "spare cells 2, 0.2 um2, 0 of them SLVT"
	$(PYTHON) scripts/check_cell_shares.py tests/cases/cell_shares_spare_master.def $(CELL_SHARE_LEFS) \
	  | grep "FAIL (spare names)"

# Bump feed points of the routed top against the committed sign-off file,
# and the script on straps that miss the bumps, which must fail
check-bumps: $(BUILD)/felis_rtr/final.def
	$(PYTHON) scripts/bump_sources.py $< --out $(BUILD)/felis_rtr/bumps.toml
	diff -u signoff/felis_rtr_bumps.toml $(BUILD)/felis_rtr/bumps.toml

test-bump-sources:
	! $(PYTHON) scripts/bump_sources.py tests/cases/top_straps_shifted.def --out /dev/null

check-cell-shares-top: $(BUILD)/felis_rtr/final.def
	$(PYTHON) scripts/check_cell_shares.py $< $(CELL_SHARE_LEFS)

# Cell growth from synthesis to the routed layout and the top's pin map,
# each with its kept bad inputs, which must fail
RUN ?= $(shell git rev-parse --short HEAD)
GROWTH_LEVELS = --level rtr_port 4 $(BUILD)/rtr_port/synth/synth.v $(BUILD)/rtr_port/final.def \
                --level felis_rtr 1 $(BUILD)/felis_rtr/synth/synth.v $(BUILD)/felis_rtr/final.def

cell-growth: $(BUILD)/rtr_port/final.def $(BUILD)/felis_rtr/final.def
	$(PYTHON) scripts/cell_growth.py $(GROWTH_LEVELS) $(CELL_SHARE_LEFS) --run $(RUN) --rst $(BUILD)/cell_growth.rst

test-cell-growth:
	! $(PYTHON) scripts/cell_growth.py --level cell_growth_bad 1 tests/cases/cell_growth_bad.v \
	  tests/cases/cell_growth_bad.def $(CELL_SHARE_LEFS)
	! $(PYTHON) scripts/cell_growth.py --level cell_growth_bad 1 tests/cases/cell_growth_bad.v \
	  tests/cases/cell_growth_sum.def $(CELL_SHARE_LEFS)
	$(PYTHON) scripts/cell_growth.py --level cell_growth_bad 1 tests/cases/cell_growth_bad.v \
	  tests/cases/cell_growth_spares.def $(CELL_SHARE_LEFS) | grep "spare cells 3, "
	@output=$$($(PYTHON) scripts/cell_growth.py --level cell_growth_bad 1 tests/cases/cell_growth_bad.v \
	  tests/cases/cell_growth_spare_master.def $(CELL_SHARE_LEFS) 2>&1); status=$$?; \
	test $$status -eq 1 && printf '%s\n' "$$output" | grep "spare_g00_dff is a DFFHQNx2_ASAP7_75t_L, not a DFFHQNx1 spare"

pin-map: $(BUILD)/felis_rtr/final.def
	$(PYTHON) scripts/pin_map.py $< --run $(RUN) --rst $(BUILD)/pin_map.rst

test-pin-map:
	! $(PYTHON) scripts/pin_map.py tests/cases/pin_map_bad.def

# Setup endpoints under 30 ps by class, at each stage of both levels
SETUP_STAGES := cts groute groute_repair droute

setup-classes: $(BUILD)/rtr_port/7_route.odb $(BUILD)/felis_rtr/7_route.odb
	@for level in rtr_port felis_rtr; do for stage in $(SETUP_STAGES); do \
	  echo "$$level $$stage"; \
	  $(PYTHON) scripts/setup_classes.py --level $$level $(BUILD)/$$level/reports/$${stage}_endpoints.tsv || exit 1; \
	done; done

# Cell leakage of both routed levels at TT, LVT and SLVT apart, for the
# power allowance of the plan
LEAKAGE_LIBS = $(wildcard $(LIB_DIR)/asap7sc7p5t_*_LVT_TT_nldm_2*.lib*) $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SLVT_TT_nldm_2*.lib*)

leakage-estimate: $(BUILD)/rtr_port/final.def $(BUILD)/felis_rtr/final.def
	$(PYTHON) scripts/leakage_estimate.py --liberty $(LEAKAGE_LIBS) -- \
	  rtr_port=$(BUILD)/rtr_port/final.def felis_rtr=$(BUILD)/felis_rtr/final.def

test-leakage-estimate:
	! $(PYTHON) scripts/leakage_estimate.py --liberty $(LEAKAGE_LIBS) -- bad=tests/cases/leakage_no_components.def
	! $(PYTHON) scripts/leakage_estimate.py --liberty $(LEAKAGE_LIBS) -- bad=tests/cases/leakage_unknown_cell.def
	$(PYTHON) scripts/leakage_estimate.py --liberty $(LEAKAGE_LIBS) -- spares=tests/cases/leakage_spares.def \
	  | grep -E "^spares +1 +0 .* 3 +[0-9.]+$$"
	@output=$$($(PYTHON) scripts/leakage_estimate.py --liberty $(LEAKAGE_LIBS) -- bad=tests/cases/leakage_spare_master.def 2>&1); \
	status=$$?; test $$status -eq 1 && printf '%s\n' "$$output" | grep "spare_g00_buf is a BUFx4_ASAP7_75t_L, not a BUFx4f spare"

# Setup by class on each routed level with its extraction
$(BUILD)/rtr_port/reports/routed_endpoints.tsv: $(BUILD)/rtr_port/final.spef $(call stamp,flow/routed_endpoints.tcl flow/reports.tcl)
	$(call layout,rtr_port,flow/routed_endpoints.tcl,routed_endpoints)

$(BUILD)/felis_rtr/reports/routed_endpoints.tsv: $(BUILD)/felis_rtr/final.spef $(call stamp,flow/routed_endpoints.tcl flow/reports.tcl)
	$(call layout,felis_rtr,flow/routed_endpoints.tcl,routed_endpoints,$(TOP_LAYOUT))

setup-classes-routed: $(BUILD)/rtr_port/reports/routed_endpoints.tsv $(BUILD)/felis_rtr/reports/routed_endpoints.tsv
	@for level in rtr_port felis_rtr; do \
	  echo "$$level routed"; \
	  $(PYTHON) scripts/setup_classes.py --level $$level $(BUILD)/$$level/reports/routed_endpoints.tsv || exit 1; \
	done

test-setup-classes:
	! $(PYTHON) scripts/setup_classes.py --level rtr_port tests/cases/setup_classes_columns.tsv
	! $(PYTHON) scripts/setup_classes.py --level rtr_port tests/cases/setup_classes_unparsed.tsv

# No hold cell behind the partition's crossbar inputs or on the top's
# crossbar nets, and the shortest flat path into those inputs against the
# partition's hold budget
XBAR_HOLD_LEFS = $(addprefix --lef ,$(CELL_LEFS) $(TOP_PORT_LEF))

check-xbar-hold: $(BUILD)/rtr_port/final.def $(BUILD)/felis_rtr/final.def $(XBAR_HOLD_REPORTS) \
                 $(call stamp,scripts/check_xbar_hold.py)
	$(PYTHON) scripts/check_xbar_hold.py --port-def $(BUILD)/rtr_port/final.def --top-def $(BUILD)/felis_rtr/final.def \
	  $(XBAR_HOLD_LEFS) --sdc constraints/rtr_port.sdc $(addprefix --report ,$(XBAR_HOLD_REPORTS))

# The check must pass its good case and fail each bad one for its own fault
XBAR_HOLD_CASE = $(PYTHON) scripts/check_xbar_hold.py --pins 4 --sdc constraints/rtr_port.sdc \
                 $(addprefix --lef ,$(CELL_LEFS) tests/cases/xbar_hold_rtr_port.lef)
XBAR_HOLD_PORT = --port-def tests/cases/xbar_hold_port.def
XBAR_HOLD_TOP  = --top-def tests/cases/xbar_hold_top.def
XBAR_HOLD_FAST = --report tests/cases/xbar_hold_report.tsv

# $(call xbar_hold_rejects,NAME,PATTERN,ARGUMENTS)
define xbar_hold_rejects
	@output=$$($(XBAR_HOLD_CASE) $(3)); status=$$?; \
	if [ $$status -ne 1 ] || ! printf '%s\n' "$$output" | grep -q "$(2)"; then \
	  printf '%s\n' "$$output"; echo "test-xbar-hold: $(1) was not rejected for its fault (exit $$status)"; exit 1; fi; \
	echo "test-xbar-hold: $(1) rejected"
endef

test-xbar-hold:
	@mkdir -p $(BUILD)
	$(XBAR_HOLD_CASE) $(XBAR_HOLD_PORT) $(XBAR_HOLD_TOP) $(XBAR_HOLD_FAST) > $(BUILD)/xbar_hold_good.log \
	  || (cat $(BUILD)/xbar_hold_good.log; exit 1)
	$(call xbar_hold_rejects,port_input,FAIL 1 hold cells behind the partition's crossbar inputs,\
	  --port-def tests/cases/xbar_hold_port_input.def $(XBAR_HOLD_TOP) $(XBAR_HOLD_FAST))
	$(call xbar_hold_rejects,port_cone,FAIL 1 hold cells behind the partition's crossbar inputs,\
	  --port-def tests/cases/xbar_hold_port_cone.def $(XBAR_HOLD_TOP) $(XBAR_HOLD_FAST))
	$(call xbar_hold_rejects,top_crossbar,FAIL 1 hold cells on the top's crossbar nets,\
	  $(XBAR_HOLD_PORT) --top-def tests/cases/xbar_hold_top_crossbar.def $(XBAR_HOLD_FAST))
	$(call xbar_hold_rejects,short,FAIL fast u_port_ym/xb_flit.0.: shortest path 68.0 ps,\
	  $(XBAR_HOLD_PORT) $(XBAR_HOLD_TOP) --report tests/cases/xbar_hold_report_short.tsv)
	$(call xbar_hold_rejects,missing,FAIL .*no shortest path to u_port_yp xb_side,\
	  $(XBAR_HOLD_PORT) $(XBAR_HOLD_TOP) --report tests/cases/xbar_hold_report_missing.tsv)
	$(call xbar_hold_rejects,fault,FAIL .*xb_flit.1. has no arrival,\
	  $(XBAR_HOLD_PORT) $(XBAR_HOLD_TOP) --report tests/cases/xbar_hold_report_fault.tsv)

# The chain tracer keeps spare cells out of the plan's count: a spare flop
# beside the chain passes, a spare swapped to a scan flop and stitched fails
SCAN_SPARES = $(PYTHON) scripts/scan_chains.py --top scan_spares --plan scan_spares=tests/cases/scan_chains_spares_plan.tcl

test-scan-chains-spares:
	$(SCAN_SPARES) tests/cases/scan_chains_spares.v | grep "spare cells 2, of them 1 flops"
	@output=$$($(SCAN_SPARES) tests/cases/scan_chains_spare_chained.v 2>&1); status=$$?; printf '%s\n' "$$output"; \
	if [ $$status -ne 1 ] || ! printf '%s\n' "$$output" | grep -q "holds the spare cell spare_g00_dff"; then \
	  echo "test-scan-chains-spares: the stitched spare was not rejected"; exit 1; fi

# Chains stitched again along the tree against the placed stitch: count,
# ports, clocks, lengths and one run per leaf. The check must pass its good
# case and fail its bad ones.
check-restitch: $(BUILD)/rtr_port/6_cts.odb $(BUILD)/felis_rtr/6_cts.odb
	$(PYTHON) scripts/check_restitch.py --plan flow/rtr_port/scan.tcl --lengths flow/rtr_port/scan_lengths.txt \
	  $(BUILD)/rtr_port/5_stitch.def $(BUILD)/rtr_port/6_cts.def
	$(PYTHON) scripts/check_restitch.py --plan flow/felis_rtr/scan.tcl --lengths flow/felis_rtr/scan_lengths.txt \
	  --lef $(TOP_PORT_LEF) $(BUILD)/felis_rtr/5_stitch.def $(BUILD)/felis_rtr/6_cts.def

RESTITCH_CASE = $(PYTHON) scripts/check_restitch.py --plan tests/cases/restitch_plan.tcl

test-check-restitch:
	$(RESTITCH_CASE) tests/cases/restitch_placed.def tests/cases/restitch_good.def
	$(RESTITCH_CASE) --expect-fail ports,lengths,leaves,clocks,flops,synchronizer \
	  tests/cases/restitch_placed.def tests/cases/restitch_bad.def
	$(RESTITCH_CASE) --expect-fail leaves tests/cases/restitch_placed.def tests/cases/restitch_placed.def
	$(RESTITCH_CASE) --expect-fail spares tests/cases/restitch_spare_placed.def tests/cases/restitch_spare.def
	$(RESTITCH_CASE) --lengths tests/cases/restitch_lengths.txt --expect-fail release \
	  tests/cases/restitch_placed.def tests/cases/restitch_good.def

# Shift hold at the fast corner of every hop between clock leaves, chain
# wire and hold cells on shift paths, on each routed level
scan-hops-port: $(BUILD)/rtr_port/reports/scan_summary.txt
scan-hops-top:  $(BUILD)/felis_rtr/reports/scan_summary.txt

# The period reader must stop on a design without a clock and on a period
# written as text
# $(call period_refused,DESIGN,MESSAGE)
define period_refused
	@output=$$($(PYTHON) scripts/design_files.py --period $(1) 2>&1); status=$$?; \
	if [ $$status -eq 0 ] || ! printf '%s\n' "$$output" | grep -q "$(2)"; then \
	  printf '%s\n' "$$output"; echo "test-design-period: $(1) was not refused for its fault"; exit 1; fi; \
	printf '%s\n' "$$output"
endef

test-design-period:
	$(call period_refused,tests/cases/design_period_no_clock.json,lists no clock)
	$(call period_refused,tests/cases/design_period_text.json,has no numeric period_ns)
	@echo "test-design-period: both bad design files were refused"

# The floorplan check must pass its good cases and fail each bad one for
# its own fault, naming the pin or cell. The cases are the generator's
# output, which is written again and compared.
FLOORPLAN_CASE  = $(PYTHON) scripts/check_floorplan.py
FLOORPLAN_PINS  = $(FLOORPLAN_CASE) --level rtr_port --only pins --pins tests/cases/floorplan_pins.csv
FLOORPLAN_LINKS = $(FLOORPLAN_CASE) --level felis_rtr --only links \
                  --partition-pins tests/cases/floorplan_links_port_pins.csv \
                  --partition-lef tests/cases/floorplan_links_rtr_port.lef
FLOORPLAN_SPARES_PORT = $(FLOORPLAN_CASE) --level rtr_port --only spares \
                        --spares tests/cases/floorplan_spares_port.csv
FLOORPLAN_SPARES_TOP  = $(FLOORPLAN_CASE) --level felis_rtr --only spares \
                        --partition-lef tests/cases/floorplan_links_rtr_port.lef
FLOORPLAN_SPARES_GAP  = $(FLOORPLAN_SPARES_TOP) --spares tests/cases/floorplan_spares_top_gap.csv
FLOORPLAN_SPARES_ECO  = $(FLOORPLAN_SPARES_TOP) --spares tests/cases/floorplan_spares_eco.csv

# $(call floorplan_rejects,CHECK,CASE,KIND,PATTERN)
define floorplan_rejects
	@output=$$($(1) --expect-fail $(3) tests/cases/$(2).def); status=$$?; \
	if [ $$status -ne 0 ] || ! printf '%s\n' "$$output" | grep -q "FAIL $(3): .*$(4)"; then \
	  printf '%s\n' "$$output"; echo "test-check-floorplan: $(2) was not rejected for $(3)"; exit 1; fi; \
	echo "test-check-floorplan: $(2) rejected for $(3)"
endef

# Committed pin tables against the RTL ports and the pin rule
PIN_TABLE     = $(PYTHON) scripts/pin_table.py
PORT_TABLE    = --level rtr_port --rtl rtl/rtr_port.sv --table flow/rtr_port/pins.csv
TOP_TABLE     = --level felis_rtr --rtl rtl/felis_rtr.sv --table flow/felis_rtr/pins.csv --port-table flow/rtr_port/pins.csv

pin-tables:
	$(PIN_TABLE) $(PORT_TABLE)
	$(PIN_TABLE) $(TOP_TABLE)

# Each kept bad input must be refused for its own fault
# $(call pin_table_refused,ARGUMENTS,MESSAGE)
define pin_table_refused
	@output=$$($(PIN_TABLE) $(1) 2>&1); status=$$?; \
	if [ $$status -eq 0 ] || ! printf '%s\n' "$$output" | grep -q "$(2)"; then \
	  printf '%s\n' "$$output"; echo "test-pin-tables: $(1) was not refused for its fault"; exit 1; fi; \
	printf '%s\n' "$$output"
endef

test-pin-tables:
	$(call pin_table_refused,--level rtr_port --rtl tests/cases/pin_table_extra_port.sv --table flow/rtr_port/pins.csv,port cnt_stall has no row)
	$(call pin_table_refused,--level rtr_port --rtl tests/cases/pin_table_no_port.sv --table flow/rtr_port/pins.csv,row cfg_dly.0. has no port)
	$(call pin_table_refused,--level rtr_port --rtl rtl/rtr_port.sv --table tests/cases/pin_table_shared_slot.csv,share one slot)
	$(call pin_table_refused,--level rtr_port --rtl rtl/rtr_port.sv --table tests/cases/pin_table_off_grid.csv,off the M4 slot grid)
	$(call pin_table_refused,--level rtr_port --rtl rtl/rtr_port.sv --table tests/cases/pin_table_overflow.csv,region inner_control overflows)
	$(call pin_table_refused,--level rtr_port --rtl rtl/rtr_port.sv --table tests/cases/pin_table_shape.csv,not at the edge with the shape)
	$(call pin_table_refused,$(TOP_TABLE:flow/felis_rtr/pins.csv=tests/cases/pin_table_die_moved.csv),does not stand exactly in front)
	$(call pin_table_refused,$(TOP_TABLE:flow/felis_rtr/pins.csv=tests/cases/pin_table_die_crowded.csv),no free slot between)
	$(call pin_table_refused,$(TOP_TABLE:flow/felis_rtr/pins.csv=tests/cases/pin_table_under_strap.csv),loc_in_valid at 190.476 um lies off the M5 slot grid)
	@echo "test-pin-tables: every bad input was refused"

test-check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --level rtr_port --only floorplan \
	  --expect-fail utilization,orientation,halo,pins,scan tests/cases/rtr_port_bad_floorplan.def
	@rm -rf $(BUILD)/floorplan_cases && mkdir -p $(BUILD)/floorplan_cases
	$(PYTHON) tests/cases/floorplan_cases.py --out $(BUILD)/floorplan_cases
	@for case in $(BUILD)/floorplan_cases/*; do cmp $$case tests/cases/$$(basename $$case) || exit 1; done
	$(FLOORPLAN_PINS) tests/cases/floorplan_pins_good.def
	$(call floorplan_rejects,$(FLOORPLAN_PINS),floorplan_pins_moved,pin_moved,pin in_flit.1. stands at)
	$(call floorplan_rejects,$(FLOORPLAN_PINS),floorplan_pins_missing,pin_missing,pin in_flit.2. of the table)
	$(call floorplan_rejects,$(FLOORPLAN_PINS),floorplan_pins_added,pin_added,pin in_flit.3. is not in the table)
	$(call floorplan_rejects,$(FLOORPLAN_PINS),floorplan_pins_layer,pin_layer,pin in_vc.0. is on M4)
	$(FLOORPLAN_LINKS) tests/cases/floorplan_links_good.def
	$(call floorplan_rejects,$(FLOORPLAN_LINKS),floorplan_links_offset,die_link,xm_in_flit.0. is +0.0640 um)
	$(call floorplan_rejects,$(FLOORPLAN_LINKS),floorplan_links_layer,die_link,xp_out_flit.0. is on M6)
	$(call floorplan_rejects,$(FLOORPLAN_LINKS),floorplan_links_slot,link_slot,scan_in.0. and xm_in_valid)
	$(FLOORPLAN_SPARES_PORT) tests/cases/floorplan_spares_port_good.def
	$(call floorplan_rejects,$(FLOORPLAN_SPARES_PORT),floorplan_spares_port_missing,spare_missing,group g04 is missing)
	$(call floorplan_rejects,$(FLOORPLAN_SPARES_PORT),floorplan_spares_port_incomplete,spare_incomplete,g05 lacks spare_g05_nand1)
	$(call floorplan_rejects,$(FLOORPLAN_SPARES_PORT),floorplan_spares_port_moved,spare_moved,spare_g06_xor2 stands at)
	$(call floorplan_rejects,$(FLOORPLAN_SPARES_PORT),floorplan_spares_port_flipped,spare_moved,spare_g06_buf stands at .* FN)
	$(call floorplan_rejects,$(FLOORPLAN_SPARES_PORT),floorplan_spares_port_placed,spare_status,spare_g07_dff is PLACED)
	$(call floorplan_rejects,$(FLOORPLAN_SPARES_PORT),floorplan_spares_port_untied,spare_tie,spare_g08_aoi22/B2 is not tied)
	$(call floorplan_rejects,$(FLOORPLAN_SPARES_PORT),floorplan_spares_port_unclocked,spare_clock,spare_g10_dff/CLK)
	$(call floorplan_rejects,$(FLOORPLAN_SPARES_PORT),floorplan_spares_port_driving,spare_output,spare_g09_buf/Y drives)
	$(call floorplan_rejects,$(FLOORPLAN_SPARES_PORT),floorplan_spares_port_missing,spare_goal,26 good spare groups of 27)
	$(FLOORPLAN_SPARES_TOP) --spares tests/cases/floorplan_spares_top.csv tests/cases/floorplan_spares_top_good.def
	$(call floorplan_rejects,$(FLOORPLAN_SPARES_GAP),floorplan_spares_top_gap,spare_place,g31 has a flop but stands in an edge gap)
	$(call floorplan_rejects,$(FLOORPLAN_SPARES_PORT),floorplan_pins_good,spare_missing,group g00 is missing)
	$(FLOORPLAN_SPARES_ECO) tests/cases/floorplan_spares_eco_good.def > $(BUILD)/floorplan_eco_good.txt; \
	  status=$$?; cat $(BUILD)/floorplan_eco_good.txt; test $$status -eq 0 && grep -q \
	  "spare flop spare_g00_dff taken by ECO 2: CLK on leaf net clknet_leaf_0 of clkbuf_leaf_0, root clk_core" \
	  $(BUILD)/floorplan_eco_good.txt
	$(call floorplan_rejects,$(FLOORPLAN_SPARES_TOP) --spares tests/cases/floorplan_spares_eco_unmarked.csv,floorplan_spares_eco_good,spare_untaken_use,spare_g01_xor2 is not marked taken)
	$(call floorplan_rejects,$(FLOORPLAN_SPARES_ECO),floorplan_spares_eco_gated,spare_clock,spare_g00_dff/CLK is on no ungated leaf)
	$(call floorplan_rejects,$(FLOORPLAN_SPARES_ECO),floorplan_spares_eco_moved,spare_moved,spare_g00_nand0 stands at)
	$(call floorplan_rejects,$(FLOORPLAN_SPARES_ECO),floorplan_spares_top_good,spare_taken_unused,spare_g01_xor2 is taken by ECO 2)
	$(call floorplan_rejects,$(FLOORPLAN_SPARES_TOP) --spares tests/cases/floorplan_spares_top.csv,floorplan_spares_eco_good,spare_tie,spare_g01_xor2/A is not tied)

# ----------------------------------------------------------------------------
# Layout digests
# ----------------------------------------------------------------------------

# The cases' DEFs are committed and must equal the generated ones. Their GDS
# files are generated here only, so the committed digest of the good case,
# which holds each input's sha256, also pins the generator's GDS. The good
# case passes, also flattened under other cell names, each changed case
# fails with its item named, and a missing or unreadable input stops the
# check.
LAYOUT_DIGEST = $(PYTHON) scripts/layout_digest.py
DIGEST_CASES  = $(BUILD)/layout_digest_cases
DIGEST_GOOD   = tests/cases/layout_digest_good.txt
DIGEST_PAIR   = --gds $(DIGEST_CASES)/layout_digest_good.gds --gds-b $(DIGEST_CASES)/layout_digest_wire.gds

# $(call digest_case,COMMAND,EXIT,PATTERN)
define digest_case
	@output=$$($(LAYOUT_DIGEST) $(1) 2>&1); status=$$?; printf '%s\n' "$$output"; \
	if [ $$status -ne $(2) ] || ! printf '%s\n' "$$output" | grep -q "$(3)"; then \
	  echo "test-layout-digest: '$(1)' gave exit $$status, not $(2) with '$(3)'"; exit 1; fi
endef

# $(call digest_check,DEF,GDS,EXIT,PATTERN[,OPTIONS])
digest_check = $(call digest_case,check --def tests/cases/layout_digest_$(1) --gds $(DIGEST_CASES)/layout_digest_$(2) \
                 --against $(DIGEST_GOOD) $(5),$(3),$(4))

test-layout-digest:
	@rm -rf $(DIGEST_CASES) && mkdir -p $(DIGEST_CASES)
	$(PYTHON) tests/cases/layout_digest_cases.py --out $(DIGEST_CASES)
	@for case in $(DIGEST_CASES)/*.def; do cmp $$case tests/cases/$$(basename $$case) || exit 1; done
	$(LAYOUT_DIGEST) write --def tests/cases/layout_digest_good.def --gds $(DIGEST_CASES)/layout_digest_good.gds \
	  --out $(DIGEST_CASES)/layout_digest_good.txt
	diff -u $(DIGEST_GOOD) $(DIGEST_CASES)/layout_digest_good.txt
	$(call digest_check,good.def,good.gds,0,^layout_digest: PASS)
	$(call digest_check,good.def,flat.gds,0,^layout_digest: PASS)
	$(call digest_check,moved.def,good.gds,1,^DIFFERS def COMPONENTS: .* u2 differs)
	$(call digest_check,rewired.def,good.gds,1,^DIFFERS def NETS.connections: .* n2 connections differ)
	$(call digest_check,good.def,wire.gds,1,^DIFFERS layer 30/0 M3.drawing: 2 shapes)
	$(call digest_check,good.def,removed.gds,1,^DIFFERS layer 21/0 V1.drawing: 7 shapes)
	$(call digest_check,good.def,wire.gds,0,^layout_digest: PASS,--layers base$(comma)M1-M2$(comma)V1)
	$(call digest_check,good.def,wire.gds,2,selects none of the 7 digested layers,--layers M9)
	$(call digest_check,missing.def,good.gds,2,cannot read DEF)
	$(call digest_check,good.def,missing.gds,2,cannot read GDS)
	$(call digest_check,count.def,good.gds,2,COMPONENTS declares 5 items$(comma) 4 read)
	$(call digest_check,good.def,empty.gds,2,holds no shapes)
	$(call digest_case,check --def tests/cases/layout_digest_good.def --gds $(DIGEST_CASES)/layout_digest_good.gds \
	  --against $(DIGEST_CASES)/missing.txt,2,cannot read digest file)
	$(call digest_case,compare $(DIGEST_PAIR),1,^layout_digest: 1 of 7 layers differ: M3.drawing)
	@echo "test-layout-digest: good cases passed, every changed or broken case was caught"

# CI: both levels through placement and their gates, then the partition's
# equivalence
ci-flow: pin-tables test-pin-tables check-port check-top test-check-floorplan test-check-restitch test-floorplan-outline test-check-cell-shares test-bump-sources check-floorplan equiv-port \
         equiv-release test-equiv-release route-config test-route-config

# Sign-off's early run on each placed level
early-port: $(BENCH_COPY) $(BUILD)/rtr_port/5_stitch.odb
	signoff run signoff/rtr_port.toml --early $(BUILD)/rtr_port/5_stitch.def --out $(BUILD)/signoff/rtr_port.early

early-top: $(BENCH_COPY) $(BUILD)/felis_rtr/5_stitch.odb $(PORT_FINAL_VIEWS)
	signoff run signoff/felis_rtr.toml --early $(BUILD)/felis_rtr/5_stitch.def --out $(BUILD)/signoff/felis_rtr.early

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The testbench and its mutants at both levels, the checks of the link-down
# and bus reset faults, the flow through placement with its checks and the
# partition's equivalence, and sign-off's early run on each placed level.
# Each sign-off run has its own folder, since a run empties its folder
# first. The function checks run beside the layout, which keeps CI within
# its 20 minutes; the layout's own stages stay in order in a make of their
# own.
ci: tools-check
	$(MAKE) bench-source
	$(MAKE) -j 4 --output-sync=recurse ci-function-port ci-function-top ci-mends ci-layout

ci-layout:
	$(MAKE) -j 1 ci-flow ci-early ci-routed

# Both levels routed, with the project's own target scripts and their bad
# inputs; the sign-off command's whole runs are left to make signoff
ci-routed: project-checks

ci-function: ci-function-port ci-function-top

ci-mends: test-link-down test-bus-reset

ci-function-port: bench-source
	signoff run signoff/rtr_port.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/rtr_port.function

ci-function-top: bench-source
	signoff run signoff/felis_rtr.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/felis_rtr.function

ci-early: early-port early-top

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# Picture of the placed top level for the README
picture: $(BUILD)/felis_rtr/5_stitch.odb $(PORT_LEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/felis_rtr/5_stitch.def PICTURE_WIDTH=1200 \
	  PICTURE_PNG=runs/felis_rtr_placed.png BLOCK_LEFS=$(PORT_LEF) \
	  openroad -no_splash -exit flow/picture.tcl

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Both levels to GDS, the sign-off command on the partition and on the top,
# which reads the partition's report, and the project's own scripts for the
# targets that the command does not measure
SIGNOFF_FLAGS ?= --release

signoff: final-port final-top bench-source
	signoff run signoff/rtr_port.toml $(SIGNOFF_FLAGS)
	signoff run signoff/felis_rtr.toml $(SIGNOFF_FLAGS)
	$(MAKE) project-checks
	$(MAKE) regress
	$(MAKE) test-ignored-writes test-link-down test-bus-reset
	$(MAKE) -j 4 handoff test-handoff-check

TOP_VIEWS = $(BUILD)/felis_rtr/views/felis_rtr.lef $(BUILD)/felis_rtr/views/felis_rtr_slow.lib \
            $(BUILD)/felis_rtr/views/felis_rtr_typical.lib $(BUILD)/felis_rtr/views/felis_rtr_fast.lib

views-top: $(TOP_VIEWS)

# Views, layouts and SDC of both levels for integration, with the SDC check
handoff: $(HANDOFF_TARGETS)

project-checks: flat-timing flat-clock check-xbar-hold test-xbar-hold scan-sim-port scan-sim-top xsim-port xsim-top \
                gate-setup-port gate-setup-top gate-setup-routed test-gate-setup reset-read test-reset-read \
                check-restitch scan-hops-port scan-hops-top \
                check-cell-shares-port check-cell-shares-top check-bumps check-floorplan check-floorplan-routed views-top \
                cell-growth pin-map test-flat-clock test-scan-sim test-xsim test-bump-sources \
                picture-top proofs assertion-mutants equiv-top test-check-cell-shares test-cell-growth \
                test-pin-map test-layout-picture test-proofs test-assertion-mutants test-equiv-top \
                check-goals test-check-goals test-power-split test-power-estimate test-power-low-load \
                setup-classes test-setup-classes test-leakage-estimate equiv-release test-equiv-release \
                route-config test-route-config test-check-spares test-flat-spares test-scan-chains-spares \
                test-layout-digest

# Clock-gating setup of every gate on the routed levels too
gate-setup-routed: $(BUILD)/rtr_port/reports/gate_setup_7_route.ok $(BUILD)/felis_rtr/reports/gate_setup_7_route.ok

clean:
	rm -rf $(BUILD)/rtr_port $(BUILD)/felis_rtr
