# ============================================================================
# eco2_layout.mk
# ECO 2 stage on release 1.4's routed top
# ============================================================================

ECO2         ?= $(BUILD)/felis_rtr_eco2
ECO2_RELEASE := $(BUILD)/felis_rtr
ECO2_DIGESTS := eco/release_1_4_digests.txt
ECO2_MAPPING := eco/mapping.csv
ECO2_LEFS     = $(addprefix --lef ,$(CELL_LEFS) $(TOP_PORT_LEF))
ECO_DEF       = $(PYTHON) scripts/eco_def.py

.PHONY: eco2-final eco2-digest eco2-check-goals test-eco2-stage eco2-power-low-load eco2-checks

eco2-final: $(ECO2)/final.gds $(ECO2)/final.spef

$(ECO2)/%: private BLOCK_LEFS = $(TOP_PORT_LEF)
$(ECO2)/%: private BLOCK_LIBS = $(TOP_PORT_SLOW_LIB)
$(ECO2)/%: private BLOCK_FAST_LIBS = $(TOP_PORT_FAST_LIB)

# ----------------------------------------------------------------------------
# Release 1.4's top, as released
# ----------------------------------------------------------------------------

# The change is derived by hand from run r31's netlist, so the rebuilt top
# must be that layout: its DEF and every GDS layer against the committed
# digests, before any pin moves
$(ECO2)/release.ok: $(ECO2_RELEASE)/final.def $(ECO2_RELEASE)/final.gds $(call stamp,$(ECO2_DIGESTS) scripts/layout_digest.py)
	@mkdir -p $(ECO2)/logs $(ECO2)/reports
	$(PYTHON) scripts/layout_digest.py check --def $(ECO2_RELEASE)/final.def --gds $(ECO2_RELEASE)/final.gds \
	  --against $(ECO2_DIGESTS) > $(ECO2)/logs/release_digest.log 2>&1 || (tail -30 $(ECO2)/logs/release_digest.log; exit 1)
	@tail -3 $(ECO2)/logs/release_digest.log
	@touch $@

eco2-digest: $(ECO2)/release.ok

# ----------------------------------------------------------------------------
# Connections, branches and splice
# ----------------------------------------------------------------------------

$(ECO2)/eco_cut.def: $(ECO2)/release.ok $(ECO2_RELEASE)/final.def $(TOP_PORT_LEF) $(call stamp,$(ECO2_MAPPING) scripts/eco_def.py)
	$(ECO_DEF) cut --def-in $(ECO2_RELEASE)/final.def --mapping $(ECO2_MAPPING) $(ECO2_LEFS) \
	  --def-out $@ --nets-out $(ECO2)/eco_nets.tcl | tee $(ECO2)/logs/eco_cut.log

$(ECO2)/eco_routed.def: $(ECO2)/eco_cut.def $(call stamp,flow/felis_rtr_eco2/route.tcl flow/lefs.tcl)
	$(call layout,felis_rtr_eco2,flow/felis_rtr_eco2/route.tcl,eco_route)
	@grep -h "^ECO held\|^Violations left" $(ECO2)/logs/eco_route.log
	$(ECO_DEF) drc --def-in $< --nets $(ECO2)/eco_nets.tcl --report $(ECO2)/reports/eco_route_drc.rpt

$(ECO2)/final.def: $(ECO2)/eco_routed.def $(call stamp,flow/felis_rtr_eco2/final.tcl flow/libraries.tcl)
	$(ECO_DEF) splice --def-in $(ECO2)/eco_cut.def --routed $< --nets $(ECO2)/eco_nets.tcl --def-out $(ECO2)/eco_spliced.def \
	  --region-out $(ECO2)/eco_region.txt
	$(ECO_DEF) branches --def-in $(ECO2)/eco_spliced.def --nets $(ECO2)/eco_nets.tcl $(ECO2_LEFS)
	$(call layout,felis_rtr_eco2,flow/felis_rtr_eco2/final.tcl,8_final)

$(ECO2)/final.v $(ECO2)/final.odb: $(ECO2)/final.def
	@test -f $@

# ----------------------------------------------------------------------------
# Views of the ECO top
# ----------------------------------------------------------------------------

# The partitions take the partition's own GDS, as in the released top
$(ECO2)/final.gds: $(ECO2)/final.def $(BUILD)/rtr_port/final.gds $(call stamp,flow/gds.py) $(call stamp,flow/gds_merge.py)
	klayout -zz -rd def_file=$< -rd gds_file=$(ECO2)/final_cells.gds \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(CELL_LEFS) $(TOP_PORT_LEF)" \
	  -rd cell_gds="$(CELL_GDS)" -rd allow_empty='fakeregfile.*|rtr_port' \
	  -r flow/gds.py > $(ECO2)/logs/8_gds.log 2>&1 || (tail -20 $(ECO2)/logs/8_gds.log; exit 1)
	klayout -zz -rd gds_file=$(ECO2)/final_cells.gds -rd block_gds=$(BUILD)/rtr_port/final.gds \
	  -rd out_file=$@ -r flow/gds_merge.py >> $(ECO2)/logs/8_gds.log 2>&1 \
	  || (tail -20 $(ECO2)/logs/8_gds.log; exit 1)
	@grep -h "^gds:" $(ECO2)/logs/8_gds.log

$(ECO2)/final.spef: $(ECO2)/final.def $(TOP_PORT_SLOW_LIB) $(call stamp,flow/flat_spef.tcl) $(call stamp,flow/libraries.tcl)
	$(call flat_session,flow/flat_spef.tcl,spef,$(ECO2),BLOCK_LIBS="$(TOP_PORT_SLOW_LIB)")
	@grep -h "RCX-0045" $(ECO2)/logs/spef.log

# Abstract and timing views, one corner a session
$(ECO2)/views/felis_rtr_%.lib: $(ECO2)/final.def $(BUILD)/rtr_port/final/rtr_port_%.lib \
                               $(call stamp,flow/felis_rtr/final_view.tcl)
	@mkdir -p $(@D)
	$(call layout,felis_rtr_eco2,flow/felis_rtr/final_view.tcl,9_view_$*,VIEW_CORNER=$* BLOCK_LIBS=$(BUILD)/rtr_port/final/rtr_port_$*.lib)

$(ECO2)/views/felis_rtr.lef: $(ECO2)/views/felis_rtr_slow.lib

# Masks that changed: every GDS layer of the ECO top against release 1.4's,
# where only M1 to M4 and V1 to V4 may differ
$(ECO2)/reports/masks.txt: $(ECO2)/final.gds $(ECO2_RELEASE)/final.gds $(call stamp,scripts/layout_digest.py)
	$(PYTHON) scripts/layout_digest.py compare --gds $(ECO2_RELEASE)/final.gds --gds-b $(ECO2)/final.gds > $@.part; \
	  test $$? -le 1 || { cat $@.part; exit 1; }
	@awk '$$NF == "differs" && $$2 !~ /^(M[1-4]|V[1-4])\./ { print "masks: " $$2 " changed"; bad = 1 } \
	  $$NF == "differs" { changed++ } END { if (!changed) print "masks: no layer changed"; exit bad || !changed }' $@.part
	@mv $@.part $@
	@tail -1 $@

# The flow's DRC deck on tiles of the changed region, release 1.4's top
# against the ECO top. Sign-off's DRC check runs on a sample of the die's
# windows, which need not hold the change; a rule that gains markers here
# fails unless release 1.4's sign-off run passed with markers in it.
ECO2_DRC_DECK = $(PLATFORM_DIR)/drc/asap7.lydrc

$(ECO2)/reports/drc_delta.txt: $(ECO2)/final.gds $(ECO2_RELEASE)/final.gds $(call stamp,scripts/eco_drc_delta.py)
	$(PYTHON) scripts/eco_drc_delta.py --deck $(ECO2_DRC_DECK) --before $(ECO2_RELEASE)/final.gds --after $< \
	  --region $$(cat $(ECO2)/eco_region.txt) --jobs 4 --passed $(BUILD)/signoff/felis_rtr/drc/violations.txt \
	  --out $(ECO2)/drc_delta > $@.part || { cat $@.part; exit 1; }
	@mv $@.part $@
	@tail -1 $@

# ----------------------------------------------------------------------------
# Goals that the project's own scripts measure
# ----------------------------------------------------------------------------

ECO2_FLAT := $(BUILD)/flat_eco2
ECO2_FLAT_SUMMARIES = $(foreach mode,func shift,$(foreach corner,slow fast,$(ECO2_FLAT)/reports/$(corner)_$(mode)_summary.txt))

# Flat setup of at least 10 ps at SS in func and hold met at SS and FF in
# both modes, on the ECO top with release 1.4's partition. The ECO adds no
# cell, so the hold buffers on shift paths are release 1.4's, held to its
# goal.
eco2-check-goals: hold-classes-port hold-classes-top $(call stamp,scripts/check_goals.py signoff/pending)
	$(MAKE) flat-timing FLAT=$(ECO2_FLAT) FLAT_TOP_BUILD=$(ECO2)
	$(PYTHON) scripts/check_goals.py $(addprefix --flat ,$(ECO2_FLAT_SUMMARIES)) \
	  --holds $(POWER_PORT_OUT)/hold_classes.tsv:4 --holds $(POWER_TOP_OUT)/hold_classes.tsv:1 \
	  --flat-setup-min-ps 10 --flat-hold-min-ps 0 --shift-holds-max 3500 --pending signoff/pending

# ----------------------------------------------------------------------------
# The stage's own checks on bad inputs
# ----------------------------------------------------------------------------

# Each must fail for its own fault: release 1.4's top rebuilt with one cell
# moved one site, a mapping pin on another net than in release 1.4, a
# router violation other than a held via, and the cut DEF, whose branches
# are not yet routed
ECO2_TEST := $(BUILD)/eco2_stage_cases

# $(call eco2_rejects,NAME,PATTERN,COMMAND)
define eco2_rejects
	@output=$$($(3) 2>&1); status=$$?; \
	if [ $$status -eq 0 ] || ! printf '%s\n' "$$output" | grep -q "$(2)"; then \
	  printf '%s\n' "$$output" | tail -5; echo "test-eco2-stage: $(1) was not rejected for its fault"; exit 1; fi; \
	echo "test-eco2-stage: $(1) rejected"
endef

test-eco2-stage: $(ECO2)/eco_cut.def $(ECO2)/final.gds $(ECO2_RELEASE)/final.gds
	@mkdir -p $(ECO2_TEST)
	$(PYTHON) tests/cases/eco2_moved_cell.py $(ECO2_RELEASE)/final.def $(ECO2_TEST)/moved.def spare_g00_dff
	$(call eco2_rejects,moved_cell,spare_g00_dff,$(PYTHON) scripts/layout_digest.py check --def $(ECO2_TEST)/moved.def \
	  --gds $(ECO2_RELEASE)/final.gds --against $(ECO2_DIGESTS))
	$(call eco2_rejects,wrong_net,_33156_/B1 is on net '_19056_',$(ECO_DEF) cut \
	  --def-in $(ECO2_RELEASE)/final.def --mapping tests/cases/eco2_mapping_wrong_net.csv $(ECO2_LEFS) \
	  --def-out $(ECO2_TEST)/cut.def --nets-out $(ECO2_TEST)/nets.tcl)
	$(call eco2_rejects,router_violation,FAIL Lef58EolKeepOut on M2,$(ECO_DEF) drc --def-in $(ECO2)/eco_cut.def \
	  --nets $(ECO2)/eco_nets.tcl --report tests/cases/eco2_route_drc_bad.rpt)
	$(call eco2_rejects,unrouted_branches,does not reach its driver on M1 to M4,$(ECO_DEF) branches \
	  --def-in $(ECO2)/eco_cut.def --nets $(ECO2)/eco_nets.tcl $(ECO2_LEFS))
	awk -F, '{ print $$1 "," $$2 "," $$1 + 10 "," $$2 + 10 }' $(ECO2)/eco_region.txt > $(ECO2_TEST)/tile.txt
	$(PYTHON) tests/cases/eco2_drc_planted.py $(ECO2)/final.gds $(ECO2_TEST)/planted.gds $$(cat $(ECO2_TEST)/tile.txt)
	$(call eco2_rejects,drc_planted,FAIL tile 0 .*M3.A.1,$(PYTHON) scripts/eco_drc_delta.py --deck $(ECO2_DRC_DECK) \
	  --before $(ECO2)/final.gds --after $(ECO2_TEST)/planted.gds --region $$(cat $(ECO2_TEST)/tile.txt) \
	  --jobs 2 --out $(ECO2_TEST)/drc)

# ----------------------------------------------------------------------------
# Paths through the taken spare cells
# ----------------------------------------------------------------------------

$(ECO2)/reports/eco_paths.txt: $(ECO2)/final.spef $(call stamp,flow/felis_rtr_eco2/paths.tcl $(TOP_FLOW))
	$(call layout,felis_rtr_eco2,flow/felis_rtr_eco2/paths.tcl,paths,$(TOP_LAYOUT))
	@head -9 $@

# Placed cells of both levels, the spare cells that the change takes apart
$(ECO2)/reports/felis_rtr_cells.png: $(ECO2)/final.def $(BUILD)/rtr_port/final.def $(BUILD)/rtr_port/final/rtr_port.lef \
                                     $(call stamp,scripts/layout_picture.py $(ECO2_MAPPING))
	@mkdir -p $(@D)
	$(PYTHON) scripts/layout_picture.py $(ECO2)/final.def $(BUILD)/rtr_port/final.def --taken $(ECO2_MAPPING) \
	  $(addprefix --lef ,$(CELL_LEFS) $(BUILD)/rtr_port/final/rtr_port.lef) --png $@ > $(@:.png=.txt)

# ----------------------------------------------------------------------------
# Power at low load
# ----------------------------------------------------------------------------

# The router's power on the ECO top with release 1.4's partition runs
eco2-power-low-load:
	$(MAKE) power-low-load-port
	$(MAKE) power-low-load-top power-low-load-table LOW_LOAD_TOP_TOML=signoff/felis_rtr_eco2.toml \
	  LOW_LOAD_TOP=$(BUILD)/signoff/felis_rtr_eco2.lowload LOW_LOAD=$(BUILD)/power_low_load_eco2

# ----------------------------------------------------------------------------
# Checks of the ECO top
# ----------------------------------------------------------------------------

# Release 1.4's top checks on the ECO top with release 1.4's partition:
# flat timing and clock figures with the flat goals, the scan shift through
# every chain and the four-state run of its netlist, cell shares, bump feed
# points, pins and spare groups against their tables; and the stage's own
# checks, the new paths, the masks that changed and the picture
ECO2_SIM := $(BUILD)/netlist_sim_eco2

eco2-checks: $(ECO2)/reports/eco_paths.txt $(ECO2)/reports/masks.txt $(ECO2)/reports/felis_rtr_cells.png \
             $(ECO2)/reports/drc_delta.txt \
             $(ECO2)/views/felis_rtr.lef $(ECO2)/views/felis_rtr_typical.lib $(ECO2)/views/felis_rtr_fast.lib
	$(MAKE) test-eco2-stage eco2-check-floorplan test-eco2-spare-table
	$(MAKE) eco2-check-goals
	$(MAKE) flat-clock FLAT=$(ECO2_FLAT) FLAT_TOP_BUILD=$(ECO2)
	$(MAKE) scan-sim-top xsim-top TOP_NETLIST=$(ECO2)/final.v NETLIST_SIM=$(ECO2_SIM)
	$(PYTHON) scripts/check_cell_shares.py $(ECO2)/final.def $(CELL_SHARE_LEFS)
	$(PYTHON) scripts/bump_sources.py $(ECO2)/final.def --out $(ECO2)/bumps.toml
	diff -u signoff/felis_rtr_bumps.toml $(ECO2)/bumps.toml
	@echo "eco2-checks: every check of the ECO top passed"

# ----------------------------------------------------------------------------
# Spare table and floorplan check of the ECO top
# ----------------------------------------------------------------------------

# The ECO 2 top against the release 1.4 pins and die links, and against its
# own spare table, which marks the cells that the change takes. The
# committed table must equal the one written from release 1.4's table and
# the mapping.
ECO2 ?= $(BUILD)/felis_rtr_eco2
ECO2_SPARES = eco/spares.csv
ECO2_SPARE_TABLE = $(PYTHON) scripts/eco_spare_table.py --release flow/felis_rtr/spares.csv --change "ECO 2"

eco2-spare-table:
	@mkdir -p $(BUILD)
	$(ECO2_SPARE_TABLE) --mapping eco/mapping.csv --out $(BUILD)/eco2_spares.csv
	diff -u $(ECO2_SPARES) $(BUILD)/eco2_spares.csv

# The generator must stop on a pin moved onto a tie net and on a spare cell
# that the release table lacks, and the comparison must catch a table
# written from a mapping without spare_g01_xor2
# $(call eco_spare_table_refused,MAPPING,MESSAGE)
define eco_spare_table_refused
	@output=$$($(ECO2_SPARE_TABLE) --mapping $(1) --out $(BUILD)/eco2_spares_case.csv 2>&1); status=$$?; \
	if [ $$status -eq 0 ] || ! printf '%s\n' "$$output" | grep -q "$(2)"; then \
	  printf '%s\n' "$$output"; echo "test-eco2-spare-table: $(1) was not refused for its fault"; exit 1; fi; \
	printf '%s\n' "$$output"
endef

test-eco2-spare-table:
	@mkdir -p $(BUILD)
	$(call eco_spare_table_refused,tests/cases/eco_spare_table_tie.csv,onto the spare net spare_g00_high)
	$(call eco_spare_table_refused,tests/cases/eco_spare_table_unknown.csv,spare_g40_inv0 of .* is not in)
	$(ECO2_SPARE_TABLE) --mapping tests/cases/eco_spare_table_short.csv --out $(BUILD)/eco2_spares_short.csv
	@if diff -u $(ECO2_SPARES) $(BUILD)/eco2_spares_short.csv | grep "^-spare_g01_xor2,.*,ECO 2$$"; then \
	  echo "test-eco2-spare-table: the table without spare_g01_xor2 differs from eco/spares.csv"; \
	else echo "test-eco2-spare-table: the table without spare_g01_xor2 was not caught"; exit 1; fi

eco2-check-floorplan: $(ECO2)/final.def $(TOP_TABLES) $(ECO2_SPARES) eco2-spare-table
	$(FLOORPLAN_DIE) --spares $(ECO2_SPARES) $(ECO2)/final.def
