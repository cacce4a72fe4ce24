# ============================================================================
# eco1.mk
# ECO 1 of the top level on the released database
# ============================================================================

# The released sources stay as they are, so that make still rebuilds and
# signs off release 1.0. The ECO's RTL, bench and model changes are one
# patch, applied to a copy whose design file names the copied files.
ECO1_SOURCES  := $(TOP_RTL) design.json $(shell $(PYTHON) scripts/design_files.py --bench design.json) \
                 $(ECO1_PATCH) eco/eco1.mk

.PHONY: eco1-source eco1-synth eco1-final eco1-checks

eco1-source: $(ECO1_DESIGN)
eco1-synth:  $(ECO1)/synth/synth.v
eco1-final:  $(ECO1)/final.gds

$(ECO1_DESIGN): $(call stamp,$(ECO1_SOURCES))
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl tb model design.json $(ECO1_SRC)/
	patch -p1 -s -d $(ECO1_SRC) < $(ECO1_PATCH)
	sed -i 's,"\(rtl\|tb\|model\)/,"$(ECO1_SRC)/\1/,' $@
	@echo "eco1: $(ECO1_PATCH) applied in $(ECO1_SRC)"

# ----------------------------------------------------------------------------
# Patched RTL, synthesized as the released top
# ----------------------------------------------------------------------------

$(ECO1)/synth/synth.v: $(ECO1_DESIGN) $(call stamp,$(TOP_SDC)) $(call stamp,tools/synth.tcl) $(PORT_VIEWS)
	$(call synthesize,felis_rtr,constraints/felis_rtr_func.sdc,$$($(PYTHON) scripts/design_files.py $(ECO1_DESIGN)),rtr_port,$(PORT_SLOW_LIB))

# ----------------------------------------------------------------------------
# ECO on the released routed database
# ----------------------------------------------------------------------------

$(ECO1)/%: private BLOCK_LEFS = $(TOP_PORT_LEF)
$(ECO1)/%: private BLOCK_LIBS = $(TOP_PORT_SLOW_LIB)
$(ECO1)/%: private BLOCK_FAST_LIBS = $(TOP_PORT_FAST_LIB)

# Read data registers that take their whole cone from the patched synthesis
ECO1_CONES := u_ctrl.u_regs.ahb_hrdata[0]$$_SDFFE_PP0P_ u_ctrl.u_regs.ahb_hrdata[1]$$_SDFFE_PP0P_

$(ECO1)/cones.tcl: $(ECO1)/synth/synth.v $(call stamp,scripts/eco_cone.py)
	$(PYTHON) scripts/eco_cone.py $< --top felis_rtr $(foreach register,$(ECO1_CONES),--register '$(register)') --out $@

# The ECO writes the final database, DEF and netlist of its level
$(ECO1)/final.def: $(ECO1_RELEASED)/final.def $(ECO1)/synth/synth.v $(ECO1)/cones.tcl $(TOP_PORT_LEF) $(TOP_PORT_SLOW_LIB) \
                   $(TOP_PORT_FAST_LIB) $(call stamp,flow/felis_rtr_eco1/eco.tcl) $(call stamp,$(TOP_FLOW))
	$(call layout,felis_rtr_eco1,flow/felis_rtr_eco1/eco.tcl,eco,$(TOP_LAYOUT) RELEASED_DIR=$(ECO1_RELEASED))
	@grep -h "^ECO\|^Chain\|^Placed" $(ECO1)/logs/eco.log

$(ECO1)/final.v: $(ECO1)/final.def
	@test -f $@

# The partitions take the partition's own GDS, as in the released top
$(ECO1)/final.gds: $(ECO1)/final.def $(BUILD)/rtr_port/final.gds $(call stamp,flow/gds.py) $(call stamp,flow/gds_merge.py)
	klayout -zz -rd def_file=$< -rd gds_file=$(ECO1)/final_cells.gds \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(CELL_LEFS) $(TOP_PORT_LEF)" \
	  -rd cell_gds="$(CELL_GDS)" -rd allow_empty='fakeregfile.*|rtr_port' \
	  -r flow/gds.py > $(ECO1)/logs/8_gds.log 2>&1 || (tail -20 $(ECO1)/logs/8_gds.log; exit 1)
	klayout -zz -rd gds_file=$(ECO1)/final_cells.gds -rd block_gds=$(BUILD)/rtr_port/final.gds \
	  -rd out_file=$@ -r flow/gds_merge.py >> $(ECO1)/logs/8_gds.log 2>&1 \
	  || (tail -20 $(ECO1)/logs/8_gds.log; exit 1)
	@grep -h "^gds:" $(ECO1)/logs/8_gds.log

$(ECO1)/final.spef: $(ECO1)/final.def $(TOP_PORT_SLOW_LIB) $(call stamp,flow/flat_spef.tcl) $(call stamp,flow/libraries.tcl)
	$(call flat_session,flow/flat_spef.tcl,spef,$(ECO1),BLOCK_LIBS="$(TOP_PORT_SLOW_LIB)")
	@grep -h "RCX-0045" $(ECO1)/logs/spef.log

# Abstract and timing views, one corner a session
$(ECO1)/views/felis_rtr_%.lib: $(ECO1)/final.def $(BUILD)/rtr_port/final/rtr_port_%.lib \
                               $(call stamp,flow/felis_rtr/final_view.tcl)
	@mkdir -p $(@D)
	$(call layout,felis_rtr_eco1,flow/felis_rtr/final_view.tcl,9_view_$*,VIEW_CORNER=$* BLOCK_LIBS=$(BUILD)/rtr_port/final/rtr_port_$*.lib)

$(ECO1)/views/felis_rtr.lef: $(ECO1)/views/felis_rtr_slow.lib

# Placed cells of both levels, the partitions' in all four placements
$(ECO1)/reports/felis_rtr_cells.png: $(ECO1)/final.def $(BUILD)/rtr_port/final.def \
                                     $(BUILD)/rtr_port/final/rtr_port.lef $(call stamp,scripts/layout_picture.py)
	@mkdir -p $(@D)
	$(PYTHON) scripts/layout_picture.py $(ECO1)/final.def $(BUILD)/rtr_port/final.def \
	  $(addprefix --lef ,$(CELL_LEFS) $(BUILD)/rtr_port/final/rtr_port.lef) --png $@ > $(@:.png=.txt)

# ----------------------------------------------------------------------------
# Checks of the ECO top
# ----------------------------------------------------------------------------

# The released top's own scripts, run on the ECO top with the released
# partition: flat timing and clock figures, the scan shift and four-state
# runs of the netlist, cell shares and bump feed points. The branch report
# gives the channel runs and the new paths on extracted wires.
ECO1_FLAT := $(BUILD)/flat_eco1
ECO1_SIM  := $(BUILD)/netlist_sim_eco1

$(ECO1)/reports/eco_branches.txt: $(ECO1)/final.spef $(call stamp,flow/felis_rtr_eco1/branches.tcl) $(call stamp,$(TOP_FLOW))
	$(call layout,felis_rtr_eco1,flow/felis_rtr_eco1/branches.tcl,branches,$(TOP_LAYOUT))
	@head -6 $@

eco1-checks: $(ECO1)/reports/eco_branches.txt $(ECO1)/equiv/pass $(ECO1)/views/felis_rtr.lef \
             $(ECO1)/views/felis_rtr_typical.lib $(ECO1)/views/felis_rtr_fast.lib $(ECO1)/reports/felis_rtr_cells.png
	$(MAKE) flat-timing flat-clock FLAT=$(ECO1_FLAT) FLAT_TOP_BUILD=$(ECO1)
	$(MAKE) scan-sim-top xsim-top TOP_NETLIST=$(ECO1)/final.v NETLIST_SIM=$(ECO1_SIM)
	$(PYTHON) scripts/check_cell_shares.py $(ECO1)/final.def $(CELL_SHARE_LEFS)
	$(PYTHON) scripts/bump_sources.py $(ECO1)/final.def --out $(ECO1)/bumps.toml
	diff -u signoff/felis_rtr_bumps.toml $(ECO1)/bumps.toml
	@echo "eco1-checks: every check of the ECO top passed"
