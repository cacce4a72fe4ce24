# ============================================================================
# power.mk
# Power split and hold-buffer classes of the routed levels
# ============================================================================

# Both targets read a routed, signed-off level and never start a layout
# stage or sign-off, so they run every time.

POWER              ?= $(BUILD)/power
POWER_TEST         ?= $(BUILD)/power_test

# Routed levels and their sign-off folders
POWER_PORT_BUILD   ?= $(BUILD)/rtr_port
POWER_TOP_BUILD    ?= $(BUILD)/felis_rtr
POWER_PORT_SIGNOFF ?= $(BUILD)/signoff/rtr_port
POWER_TOP_SIGNOFF  ?= $(BUILD)/signoff/felis_rtr

# Sign-off limits, for the estimate that sign-off adds to each SRAM
POWER_PORT_LIMITS  ?= signoff/rtr_port.limits.toml
POWER_TOP_LIMITS   ?= signoff/felis_rtr.limits.toml

POWER_PORT_OUT = $(POWER)/rtr_port
POWER_TOP_NAME = $(notdir $(POWER_TOP_BUILD))
POWER_TOP_OUT  = $(POWER)/$(POWER_TOP_NAME)

# The duty of the pins off the clock network in the clock-only session: 0.5
# for every pin, or the workload's duties from sign-off's activity
# (POWER_DUTY=workload), which a register's clock-pin power depends on
POWER_DUTY ?= workload

# Cell abstracts for the netlists' pin directions and areas, the
# partition's for the top, and the sequential cells' Liberty for the
# registers and clock gates
POWER_LEFS      = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
POWER_BLOCK_LEF = $(POWER_PORT_BUILD)/final/rtr_port.lef
POWER_BLOCK_LIB = $(POWER_PORT_BUILD)/final/rtr_port_typical.lib
POWER_SEQ_LIBS  = $(foreach vt,R L SL,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_TT_nldm_220123.lib)

.PHONY: hold-classes-port hold-classes-top power-split-port power-split-top test-hold-classes test-power-split \
        power-session-missing

# ----------------------------------------------------------------------------
# Hold-buffer classes
# ----------------------------------------------------------------------------

hold-classes-port: $(POWER_PORT_BUILD)/final.v
	@mkdir -p $(POWER_PORT_OUT)
	$(PYTHON) scripts/hold_classes.py $(POWER_PORT_BUILD)/final.v $(addprefix --lef ,$(POWER_LEFS)) \
	  --rule partition --level rtr_port --out $(POWER_PORT_OUT)

hold-classes-top: $(POWER_TOP_BUILD)/final.v $(POWER_BLOCK_LEF)
	@mkdir -p $(POWER_TOP_OUT)
	$(PYTHON) scripts/hold_classes.py $(POWER_TOP_BUILD)/final.v $(addprefix --lef ,$(POWER_LEFS) $(POWER_BLOCK_LEF)) \
	  --rule top --level $(POWER_TOP_NAME) --out $(POWER_TOP_OUT)

# ----------------------------------------------------------------------------
# Power split
# ----------------------------------------------------------------------------

# $(call power_split,LEVEL,NAME,LAYOUT,SIGNOFF,OUT,LIMITS,BLOCK_LIBS,MORE_ARGUMENTS)
# runs the clock-only session on the routed layout and then the split
define power_split
	@rm -f $(5)/clock_only.tsv $(5)/clocks.tsv $(5)/power_split.tsv $(5)/power_split.rst
	$(call flat_session,flow/power_split.tcl,power_split,$(5),LEVEL=$(1) LAYOUT_DIR=$(3) BLOCK_LIBS="$(7)" \
	  $(if $(filter workload,$(POWER_DUTY)),DUTY_FILE=$(4)/activity/activity.tcl))
	@grep -h "^power_split: session" $(5)/logs/power_split.log
	$(PYTHON) scripts/power_split.py --level $(2) \
	  --signoff-table $(4)/power/instances.tsv --signoff-report $(4)/report.json \
	  --session-table $(5)/clock_only.tsv --session-clocks $(5)/clocks.tsv \
	  --netlist $(3)/final.v --layout-def $(3)/final.def \
	  $(addprefix --lef ,$(POWER_LEFS)) $(addprefix --liberty ,$(POWER_SEQ_LIBS)) \
	  --hold-cells $(5)/hold_cells.tsv --limits $(6) $(8) --out $(5)
	@cat $(5)/power_split.tsv
endef

power-split-port: hold-classes-port
	$(call power_split,rtr_port,rtr_port,$(POWER_PORT_BUILD),$(POWER_PORT_SIGNOFF),$(POWER_PORT_OUT),$(POWER_PORT_LIMITS),,)

# Each partition counts with the power of its own sign-off run, as the
# top's sign-off counts it
power-split-top: hold-classes-top
	$(call power_split,felis_rtr,$(POWER_TOP_NAME),$(POWER_TOP_BUILD),$(POWER_TOP_SIGNOFF),$(POWER_TOP_OUT),$(POWER_TOP_LIMITS),$(POWER_BLOCK_LIB),--lef $(POWER_BLOCK_LEF) --block rtr_port=$(POWER_PORT_SIGNOFF)/report.json)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each script must pass its good case with the figures it was made for, and
# fail each bad case with exit status 1 and the fault that the case was
# made for. The cases are small, so they run on the platform's own views.

# $(call must_fail,NAME,PATTERN,COMMAND)
define must_fail
	@output=$$($(3) 2>&1); status=$$?; \
	  if [ $$status -ne 1 ] || ! printf '%s\n' "$$output" | grep -q "$(2)"; then \
	    printf '%s\n' "$$output"; echo "$@: $(1) was not rejected for its fault (exit $$status)"; exit 1; fi; \
	  printf '%s\n' "$$output" | tail -1; echo "$@: $(1) rejected"
endef

HOLD_CASE = $(PYTHON) scripts/hold_classes.py $(addprefix --lef ,$(POWER_LEFS)) --rule partition --level case

test-hold-classes:
	@mkdir -p $(POWER_TEST)
	$(HOLD_CASE) tests/cases/power_split_good.v --out $(POWER_TEST)/hold_good > $(POWER_TEST)/hold_good.log
	grep -q "case hold, shift: 1 cells" $(POWER_TEST)/hold_good.log
	grep -q "case hold, crossbar input: 1 cells" $(POWER_TEST)/hold_good.log
	grep -q "case hold, other: 1 cells" $(POWER_TEST)/hold_good.log
	@echo "test-hold-classes: the good case gives one hold cell of each class"
	$(call must_fail,hold_classes_unparsed,not understood,$(HOLD_CASE) tests/cases/hold_classes_unparsed.v --out $(POWER_TEST)/unparsed)
	$(call must_fail,hold_classes_master,which no LEF describes,$(HOLD_CASE) tests/cases/hold_classes_master.v --out $(POWER_TEST)/master)
	$(call must_fail,hold_classes_open,ends on no pin or port,$(HOLD_CASE) tests/cases/hold_classes_open.v --out $(POWER_TEST)/open)
	$(call must_fail,hold_classes_none,has no instance named hold,$(HOLD_CASE) tests/cases/hold_classes_none.v --out $(POWER_TEST)/none)
	$(HOLD_CASE) tests/cases/hold_classes_spares.v --out $(POWER_TEST)/hold_spares > $(POWER_TEST)/hold_spares.log
	grep -q "case hold, all: 3 cells, 0.2 um2, 10.66% of 1.8 um2" $(POWER_TEST)/hold_spares.log
	grep -q "case spare cells 3, 0.5 um2, outside the cell area" $(POWER_TEST)/hold_spares.log
	@echo "test-hold-classes: three spares are counted apart from the cell area"
	$(call must_fail,hold_classes_spare_master,not a BUFx4f spare,$(HOLD_CASE) tests/cases/hold_classes_spare_master.v --out $(POWER_TEST)/spare_master)

POWER_CASE = $(PYTHON) scripts/power_split.py --level case $(addprefix --lef ,$(POWER_LEFS)) \
             $(addprefix --liberty ,$(POWER_SEQ_LIBS)) --netlist tests/cases/power_split_good.v \
             --layout-def tests/cases/power_split_good.v \
             --limits tests/cases/power_split_limits.toml --hold-cells $(POWER_TEST)/hold_good/hold_cells.tsv \
             --session-clocks tests/cases/power_split_clocks.tsv
POWER_SPARES = $(PYTHON) scripts/power_split.py --level case $(addprefix --lef ,$(POWER_LEFS)) \
               $(addprefix --liberty ,$(POWER_SEQ_LIBS)) --limits tests/cases/power_split_limits.toml \
               --session-clocks tests/cases/power_split_clocks.tsv
POWER_GOOD = --signoff-table tests/cases/power_split_good.tsv --signoff-report tests/cases/power_split_good.json \
             --session-table tests/cases/power_split_session.tsv

test-power-split: test-hold-classes
	$(POWER_CASE) $(POWER_GOOD) --out $(POWER_TEST)/power_good > $(POWER_TEST)/power_good.log
	grep -q "^power split: PASS" $(POWER_TEST)/power_good.log
	@echo "test-power-split: the good case passes"
	$(call must_fail,power_split_sum,sums to,$(POWER_CASE) $(POWER_GOOD) --signoff-table tests/cases/power_split_sum.tsv --out $(POWER_TEST)/sum)
	$(call must_fail,power_split_column,missing leakage_w,$(POWER_CASE) $(POWER_GOOD) --signoff-table tests/cases/power_split_column.tsv --out $(POWER_TEST)/column)
	$(call must_fail,power_split_unparsed,6 expected,$(POWER_CASE) $(POWER_GOOD) --signoff-table tests/cases/power_split_unparsed.tsv --out $(POWER_TEST)/unparsed)
	$(call must_fail,power_split_figure,gives no figure power_mw,$(POWER_CASE) $(POWER_GOOD) --signoff-report tests/cases/power_split_figure.json --out $(POWER_TEST)/figure)
	$(call must_fail,power_split_stale,is not the layout,$(POWER_CASE) $(POWER_GOOD) --signoff-report tests/cases/power_split_stale.json --out $(POWER_TEST)/stale)
	$(call must_fail,power_split_toggle,off the clock network switch,$(POWER_CASE) $(POWER_GOOD) --session-table tests/cases/power_split_toggle.tsv --out $(POWER_TEST)/toggle)
	$(call must_fail,power_split_cold,draw no clock power,$(POWER_CASE) $(POWER_GOOD) --session-table tests/cases/power_split_cold.tsv --out $(POWER_TEST)/cold)
	$(POWER_CASE) $(POWER_GOOD) --session-table tests/cases/power_split_stopped.tsv --out $(POWER_TEST)/stopped > $(POWER_TEST)/stopped.log
	grep -q "^power split: PASS" $(POWER_TEST)/stopped.log
	@echo "$@: a register behind a gate that the session stops may draw no clock power"
	$(POWER_SPARES) --hold-cells $(POWER_TEST)/hold_spares/hold_cells.tsv --netlist tests/cases/hold_classes_spares.v \
	  --layout-def tests/cases/hold_classes_spares.v --signoff-table tests/cases/power_split_spares.tsv \
	  --signoff-report tests/cases/power_split_spares.json --session-table tests/cases/power_split_spares_session.tsv \
	  --out $(POWER_TEST)/spares > $(POWER_TEST)/spares.log
	grep -q "^power split: case Spare cells: 3 cells, 0.001 mW, 3.98%" $(POWER_TEST)/spares.log
	grep -q "^power split: case Registers, clock pins: 3 cells" $(POWER_TEST)/spares.log
	@echo "test-power-split: the spare cells and their flop's clock pin form a part of their own"
	$(call must_fail,power_split_spare_master,is a BUFx2_ASAP7_75t_L. not a BUFx4f spare,$(POWER_SPARES) \
	  --hold-cells $(POWER_TEST)/hold_spares/hold_cells.tsv --netlist tests/cases/hold_classes_spare_master.v \
	  --layout-def tests/cases/hold_classes_spare_master.v --signoff-table tests/cases/power_split_spare_master.tsv \
	  --signoff-report tests/cases/power_split_spare_master.json \
	  --session-table tests/cases/power_split_spare_master_session.tsv --out $(POWER_TEST)/spare_master)
	$(call must_fail,power_split_missing,lacks 1 instances,$(POWER_CASE) $(POWER_GOOD) --session-table tests/cases/power_split_missing.tsv --out $(POWER_TEST)/missing)
	@if $(MAKE) --no-print-directory power-session-missing > $(POWER_TEST)/session_missing.out 2>&1; then \
	  echo "$@: the session ran on a folder without a layout"; exit 1; fi
	@grep -h "cannot read" $(POWER_TEST)/session_missing/logs/power_split.log
	@echo "$@: power_session_missing rejected"

# The session on a folder that holds no routed database, which must stop
power-session-missing:
	$(call flat_session,flow/power_split.tcl,power_split,$(POWER_TEST)/session_missing,LEVEL=rtr_port \
	  LAYOUT_DIR=$(POWER_TEST)/no_layout BLOCK_LIBS=)

# ----------------------------------------------------------------------------
# Clock gating estimate
# ----------------------------------------------------------------------------

# The gain of gating every bank of 32 bits or more, from each level's split
# and the duty of its banks in the workload run (make diag-duty). The
# partition takes the duties of u_port_xm, whose run gives its power.
POWER_DUTY_TABLE ?= $(BUILD)/regress/duty/workload.txt

.PHONY: power-estimate test-power-estimate check-goals test-check-goals

power-estimate: power-split-port power-split-top
	$(PYTHON) scripts/power_estimate.py --level rtr_port --instance u_port_xm --duty $(POWER_DUTY_TABLE) \
	  --roles $(POWER_PORT_OUT)/power_roles.tsv --split $(POWER_PORT_OUT)/power_split.tsv \
	  --out $(POWER_PORT_OUT)/gating_estimate.tsv
	$(PYTHON) scripts/power_estimate.py --level felis_rtr --duty $(POWER_DUTY_TABLE) \
	  --roles $(POWER_TOP_OUT)/power_roles.tsv --split $(POWER_TOP_OUT)/power_split.tsv \
	  --out $(POWER_TOP_OUT)/gating_estimate.tsv

test-power-estimate:
	@mkdir -p $(POWER_TEST)
	$(call must_fail,power_estimate_duty,duty line not understood,$(PYTHON) scripts/power_estimate.py --level rtr_port \
	  --instance u_port_xm --duty tests/cases/power_estimate_duty_bad.txt --roles tests/cases/power_estimate_roles.tsv \
	  --split tests/cases/power_estimate_split.tsv --out $(POWER_TEST)/estimate_bad.tsv)
	$(call must_fail,power_estimate_bank,matches no register,$(PYTHON) scripts/power_estimate.py --level rtr_port \
	  --instance u_port_xm --duty tests/cases/power_estimate_duty.txt --roles tests/cases/power_estimate_roles.tsv \
	  --split tests/cases/power_estimate_split.tsv --min-bits 2 --out $(POWER_TEST)/estimate_bad.tsv)
	$(PYTHON) scripts/power_estimate.py --level rtr_port --instance u_port_xm --duty tests/cases/power_estimate_duty_good.txt \
	  --roles tests/cases/power_estimate_roles.tsv --split tests/cases/power_estimate_split.tsv --min-bits 2 \
	  --out $(POWER_TEST)/estimate_good.tsv > $(POWER_TEST)/estimate_good.log
	grep -q "gain 0.001 mW" $(POWER_TEST)/estimate_good.log
	grep -q "route_store (2 words of 1) left out" $(POWER_TEST)/estimate_good.log

# ----------------------------------------------------------------------------
# Goals that the project's own scripts measure
# ----------------------------------------------------------------------------

# Flat setup and hold over both corners and modes, and the hold buffers on
# shift paths of all levels, the partition counted four times. A miss
# passes only while signoff/pending lists its key.
GOALS = --flat-setup-min-ps 10 --flat-hold-min-ps 0 --shift-holds-max 3500

check-goals: $(FLAT_SUMMARIES) hold-classes-port hold-classes-top $(call stamp,scripts/check_goals.py signoff/pending)
	$(PYTHON) scripts/check_goals.py $(addprefix --flat ,$(FLAT_SUMMARIES)) \
	  --holds $(POWER_PORT_OUT)/hold_classes.tsv:4 --holds $(POWER_TOP_OUT)/hold_classes.tsv:1 \
	  $(GOALS) --pending signoff/pending

GOALS_CASE = $(PYTHON) scripts/check_goals.py --flat tests/cases/goals_flat_slow.txt \
             --holds tests/cases/goals_holds.tsv:4 $(GOALS)

test-check-goals:
	$(call must_fail,goals_met_pending,must leave signoff/pending,$(GOALS_CASE) --pending tests/cases/goals_pending.txt)
	$(call must_fail,goals_missed,FAIL  hold_buffers_shift,$(GOALS_CASE) --pending /dev/null)
	$(call must_fail,goals_summary,2 summary lines,$(PYTHON) scripts/check_goals.py \
	  --flat tests/cases/goals_flat_two.txt --holds tests/cases/goals_holds.tsv:4 $(GOALS) --pending /dev/null)

# ----------------------------------------------------------------------------
# Power at low load
# ----------------------------------------------------------------------------

# Both levels' sign-off power on the low-load selection of [power], on the
# routed levels and views already in build/. The top counts every partition
# with the power of one report, the configured copy u_port_xm, which is idle
# in this run. The copies that stream (u_port_ym in, u_port_yp out) and
# u_port_xp get runs of their own, and the router's power is the top's own
# logic and the four copies.
#
# A run with power alone reads no GDS, and the top takes a partition report
# only where it holds the digest of the partition's GDS, so the counted run
# adds lvs, which reads it.
LOW_LOAD           ?= $(BUILD)/power_low_load
LOW_LOAD_SELECTION ?= signoff/power_low_load.toml
LOW_LOAD_PORT      ?= $(BUILD)/signoff/rtr_port.lowload
LOW_LOAD_TOP       ?= $(BUILD)/signoff/felis_rtr.lowload
LOW_LOAD_TOP_TOML  ?= signoff/felis_rtr.toml
LOW_LOAD_COPIES     = xp ym yp

LOW_LOAD_STREAMING = ym_in_valid yp_out_valid
LOW_LOAD_IDLE      = xm_in_valid xp_in_valid yp_in_valid loc_in_valid \
                     xm_out_valid xp_out_valid ym_out_valid loc_out_valid

.PHONY: power-low-load power-low-load-port power-low-load-top power-low-load-table test-power-low-load \
        test-power-low-load-run

$(LOW_LOAD)/rtr_port_%.json: $(call stamp,designs/rtr_port.json scripts/design_files.py)
	@mkdir -p $(@D)
	$(PYTHON) scripts/design_files.py designs/rtr_port.json --instance dut.u_port_$* > $@

power-low-load:
	$(MAKE) power-low-load-port
	$(MAKE) power-low-load-top
	$(MAKE) power-low-load-table

power-low-load-port: $(BENCH_COPY) $(foreach copy,$(LOW_LOAD_COPIES),$(LOW_LOAD)/rtr_port_$(copy).json)
	signoff run signoff/rtr_port.toml --only power,lvs -D power=$(LOW_LOAD_SELECTION) -j 4 --out $(LOW_LOAD_PORT)
	@for copy in $(LOW_LOAD_COPIES); do \
	  echo "signoff run signoff/rtr_port.toml --only power -D power=$(LOW_LOAD_SELECTION)" \
	    "-D design_file=$(LOW_LOAD)/rtr_port_$$copy.json -j 4 --out $(LOW_LOAD_PORT)_$$copy"; \
	  signoff run signoff/rtr_port.toml --only power -D power=$(LOW_LOAD_SELECTION) \
	    -D design_file=$(LOW_LOAD)/rtr_port_$$copy.json -j 4 --out $(LOW_LOAD_PORT)_$$copy || exit 1; \
	done

power-low-load-top: $(BENCH_COPY)
	signoff run $(LOW_LOAD_TOP_TOML) --only power -D power=$(LOW_LOAD_SELECTION) \
	  -D port_report=$(LOW_LOAD_PORT)/report.json -j 4 --out $(LOW_LOAD_TOP)

power-low-load-table:
	@mkdir -p $(LOW_LOAD)
	$(PYTHON) scripts/low_load_power.py --selection $(LOW_LOAD_SELECTION) --counted xm \
	  --copy xm=$(LOW_LOAD_PORT)/report.json $(foreach copy,$(LOW_LOAD_COPIES),--copy $(copy)=$(LOW_LOAD_PORT)_$(copy)/report.json) \
	  --top $(LOW_LOAD_TOP)/report.json --top-activity $(LOW_LOAD_TOP)/activity/activity.tcl \
	  $(addprefix --streaming ,$(LOW_LOAD_STREAMING)) $(addprefix --idle ,$(LOW_LOAD_IDLE)) \
	  --run $(RUN) --out $(LOW_LOAD)/low_load_power.rst
	@cat $(LOW_LOAD)/low_load_power.rst

# The table must fail on a top that counts another partition report than
# the counted copy's, on one that counts none, on a partition report of
# another run and on a window in which the streaming port is not busy
LOW_LOAD_CASE = $(PYTHON) scripts/low_load_power.py --selection tests/cases/low_load_selection.toml --counted xm \
                --copy xp=tests/cases/low_load_port_idle.json --copy ym=tests/cases/low_load_port_in.json \
                --copy yp=tests/cases/low_load_port_out.json $(addprefix --streaming ,$(LOW_LOAD_STREAMING)) \
                $(addprefix --idle ,$(LOW_LOAD_IDLE)) --run case --out $(POWER_TEST)/low_load_power.rst
LOW_LOAD_GOOD = --copy xm=tests/cases/low_load_port_xm.json --top tests/cases/low_load_top.json \
                --top-activity tests/cases/low_load_activity.tcl

test-power-low-load:
	@mkdir -p $(POWER_TEST)
	$(LOW_LOAD_CASE) $(LOW_LOAD_GOOD) > $(POWER_TEST)/low_load_good.log
	grep -q "router 79.00 mW = 25.00 + 12.00 + 15.00 + 15.00 + 12.00" $(POWER_TEST)/low_load_good.log
	@echo "test-power-low-load: the good case passes"
	$(call must_fail,low_load_top_stale,counts each rtr_port with 25.19 mW,$(LOW_LOAD_CASE) --copy xm=tests/cases/low_load_port_xm.json \
	  --top tests/cases/low_load_top_stale.json --top-activity tests/cases/low_load_activity.tcl)
	$(call must_fail,low_load_top_liberty,counts no partition with a run of its own,$(LOW_LOAD_CASE) \
	  --copy xm=tests/cases/low_load_port_xm.json --top tests/cases/low_load_top_liberty.json \
	  --top-activity tests/cases/low_load_activity.tcl)
	$(call must_fail,low_load_port_workload,was not run on test=long_count,$(LOW_LOAD_CASE) \
	  --copy xm=tests/cases/low_load_port_workload.json --top tests/cases/low_load_top.json \
	  --top-activity tests/cases/low_load_activity.tcl)
	$(call must_fail,low_load_activity_busy,not in steady streaming,$(LOW_LOAD_CASE) --copy xm=tests/cases/low_load_port_xm.json \
	  --top tests/cases/low_load_top.json --top-activity tests/cases/low_load_activity_busy.tcl)

# The targets must stop on a selection whose run is not in the bench. This
# starts the partition's sign-off, so it is left out of CI.
test-power-low-load-run:
	@mkdir -p $(POWER_TEST)
	@if $(MAKE) --no-print-directory power-low-load-port LOW_LOAD_SELECTION=tests/cases/low_load_missing_run.toml \
	    LOW_LOAD_PORT=$(POWER_TEST)/low_load_missing_run > $(POWER_TEST)/low_load_missing_run.out 2>&1; then \
	  echo "$@: the partition's low-load run passed on a run that is not in the bench"; exit 1; fi
	@grep -h "power.workload is plusargs, or one of the bench's runs" $(POWER_TEST)/low_load_missing_run.out
	@echo "$@: low_load_missing_run rejected"
