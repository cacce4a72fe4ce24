# ============================================================================
# netlist_sim.mk
# Scan shift and four-state runs of the routed netlists in poppy
# ============================================================================

BUILD        ?= build
POPPY        ?= poppy
PYTHON       ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

PORT_NETLIST ?= $(BUILD)/rtr_port/final.v
TOP_NETLIST  ?= $(BUILD)/felis_rtr/final.v
NETLIST_SIM  ?= $(BUILD)/netlist_sim
SIM_THREADS  := 4

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit's Verilog models name its RVT cells only. The layout uses LVT and
# SLVT cells of the same function, so each threshold gets a renamed copy.
# The UDPs are guarded by defines, so both copies compile together.
STDCELL_VERILOG = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
CELL_MODELS     = $(NETLIST_SIM)/cells/asap7_L.v $(NETLIST_SIM)/cells/asap7_SL.v
MACRO_MODELS    = tb/macros/fakeregfile_64x64.sv

$(NETLIST_SIM)/cells/asap7_%.v: $(STDCELL_VERILOG)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(STDCELL_VERILOG) > $@

# The netlist is written with the final DEF
$(BUILD)/%/final.v: $(BUILD)/%/final.def
	@test -f $@

# The netlists run from X with the cells' function only
NETLIST_POPPY = $(POPPY) sim --threads $(SIM_THREADS) -nospecify -I tb
PORT_FILES    = $(CELL_MODELS) $(MACRO_MODELS) $(PORT_NETLIST)
TOP_FILES     = $(CELL_MODELS) $(MACRO_MODELS) $(TOP_NETLIST) $(PORT_NETLIST)
TOP_DEFINE    = +define+NETLIST_TOP

# Scan flops counted in the netlists themselves, apart from the chain tracer
PORT_SCAN_FLOPS = $$(grep -c '^ *SDFH' $(PORT_NETLIST))
TOP_SCAN_FLOPS  = $$(( $$(grep -c '^ *SDFH' $(TOP_NETLIST)) + \
                       $$(grep -c '^ *rtr_port ' $(TOP_NETLIST)) * $$(grep -c '^ *SDFH' $(PORT_NETLIST)) ))

# SRAM clock pins, rclk and wclk of each macro
PORT_SRAM_CLOCKS = $$(( 2 * $$(grep -c '^ *fakeregfile_64x64 ' $(PORT_NETLIST)) ))
TOP_SRAM_CLOCKS  = $$(( 2 * ( $$(grep -c '^ *fakeregfile_64x64 ' $(TOP_NETLIST)) + \
                       $$(grep -c '^ *rtr_port ' $(TOP_NETLIST)) * $$(grep -c '^ *fakeregfile_64x64 ' $(PORT_NETLIST)) ) ))

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

PORT_PLAN = --plan rtr_port=flow/rtr_port/scan.tcl
TOP_PLAN  = $(PORT_PLAN) --plan felis_rtr=flow/felis_rtr/scan.tcl \
            --through u_port_xm=0 --through u_port_ym=4 --through u_port_xp=8 --through u_port_yp=12

# $(call trace_chains,TOP,NETLISTS,PLAN)
define trace_chains
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_chains.py $(2) --top $(1) $(3) --report $(@D)/chains.txt --expect $@ \
	  > $(@D)/chains.log 2>&1 || (cat $(@D)/chains.log; rm -f $@; exit 1)
	@grep -h "chains, " $(@D)/chains.log
endef

$(NETLIST_SIM)/rtr_port/chains.expect: $(PORT_NETLIST) $(call stamp,scripts/scan_chains.py) $(call stamp,flow/rtr_port/scan.tcl)
	$(call trace_chains,rtr_port,$(PORT_NETLIST),$(PORT_PLAN))

$(NETLIST_SIM)/felis_rtr/chains.expect: $(TOP_NETLIST) $(PORT_NETLIST) $(call stamp,scripts/scan_chains.py) \
                                        $(call stamp,flow/rtr_port/scan.tcl) $(call stamp,flow/felis_rtr/scan.tcl)
	$(call trace_chains,felis_rtr,$(TOP_NETLIST) $(PORT_NETLIST),$(TOP_PLAN))

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# The shift constraints hold scan_en alone, so the shift runs once with the
# resets inactive and once with them asserted.
# $(call scan_shift,LOG,FILES,DEFINE,EXPECT,SCAN_FLOPS,SRAM_CLOCKS,RESETS)
define scan_shift
	$(NETLIST_POPPY) $(3) tb/scan_shift_tb.sv $(2) --top scan_shift_tb \
	  +chains=$(4) +scan_flops=$(5) +sram_clocks=$(6) +resets=$(7) > $(1) 2>&1 || (grep -v ": pass" $(1) | tail -30; exit 1)
	@grep -h "SRAM clock pins checked" $(1)
	@grep -h "passed, " $(1)
endef

.PHONY: scan-sim-port scan-sim-top xsim-port xsim-top test-scan-sim test-xsim

scan-sim-port: $(NETLIST_SIM)/rtr_port/chains.expect $(CELL_MODELS) $(call stamp,tb/scan_shift_tb.sv) $(call stamp,tb/netlist_dut.svh)
	$(call scan_shift,$(NETLIST_SIM)/rtr_port/shift_inactive.log,$(PORT_FILES),,$<,$(PORT_SCAN_FLOPS),$(PORT_SRAM_CLOCKS),inactive)
	$(call scan_shift,$(NETLIST_SIM)/rtr_port/shift_asserted.log,$(PORT_FILES),,$<,$(PORT_SCAN_FLOPS),$(PORT_SRAM_CLOCKS),asserted)

scan-sim-top: $(NETLIST_SIM)/felis_rtr/chains.expect $(CELL_MODELS) $(call stamp,tb/scan_shift_tb.sv) $(call stamp,tb/netlist_dut.svh)
	$(call scan_shift,$(NETLIST_SIM)/felis_rtr/shift_inactive.log,$(TOP_FILES),$(TOP_DEFINE),$<,$(TOP_SCAN_FLOPS),$(TOP_SRAM_CLOCKS),inactive)
	$(call scan_shift,$(NETLIST_SIM)/felis_rtr/shift_asserted.log,$(TOP_FILES),$(TOP_DEFINE),$<,$(TOP_SCAN_FLOPS),$(TOP_SRAM_CLOCKS),asserted)

# ----------------------------------------------------------------------------
# Four-state run after reset
# ----------------------------------------------------------------------------

# $(call xcheck,LOG,FILES,DEFINE)
define xcheck
	@mkdir -p $(dir $(1))
	$(NETLIST_POPPY) $(3) tb/netlist_xcheck_tb.sv $(2) --top netlist_xcheck_tb > $(1) 2>&1 \
	  || (grep "X output\|Error\|ERROR\|error" $(1) | head -40; exit 1)
	@grep -h "was X\|were X" $(1)
endef

xsim-port: $(CELL_MODELS) $(call stamp,tb/netlist_xcheck_tb.sv) $(call stamp,tb/netlist_dut.svh) $(PORT_NETLIST)
	$(call xcheck,$(NETLIST_SIM)/rtr_port/xcheck.log,$(PORT_FILES),)

xsim-top: $(CELL_MODELS) $(call stamp,tb/netlist_xcheck_tb.sv) $(call stamp,tb/netlist_dut.svh) $(TOP_NETLIST) $(PORT_NETLIST)
	$(call xcheck,$(NETLIST_SIM)/felis_rtr/xcheck.log,$(TOP_FILES),$(TOP_DEFINE))

# ----------------------------------------------------------------------------
# Faulty copies, which must fail
# ----------------------------------------------------------------------------

# Each copy of the partition's netlist carries one fault. The chain tracer
# must reject it, and the shift, run against the chains of the intact
# netlist, must fail on the named chain.
BROKEN = $(NETLIST_SIM)/broken

# A clock gate whose test enable is tied low stops one SRAM clock in shift
GATE_TIED    = u_queue.g_sram[1].u_sram.u_wr_gate.u_icg
GATE_STOPPED = scan_shift_tb.dut.u_queue.g_sram[1].u_sram.u_mem.wclk

# $(call broken_chain,NAME,FAULT,FAILING CHAIN)
define broken_chain
	$(PYTHON) scripts/break_netlist.py $(PORT_NETLIST) $(BROKEN)/$(1).v --top rtr_port $(2)
	! $(PYTHON) scripts/scan_chains.py $(BROKEN)/$(1).v --top rtr_port $(PORT_PLAN) > $(BROKEN)/$(1)_chains.log 2>&1
	@grep -h "ERROR" $(BROKEN)/$(1)_chains.log | head -3
	! $(NETLIST_POPPY) tb/scan_shift_tb.sv $(CELL_MODELS) $(MACRO_MODELS) $(BROKEN)/$(1).v --top scan_shift_tb \
	  +chains=$(NETLIST_SIM)/rtr_port/chains.expect +scan_flops=$(PORT_SCAN_FLOPS) +sram_clocks=$(PORT_SRAM_CLOCKS) \
	  > $(BROKEN)/$(1)_shift.log 2>&1
	@grep -q "chain  $(3) .*FAIL" $(BROKEN)/$(1)_shift.log || (echo "$(1): chain $(3) did not fail"; exit 1)
	@grep -h "chain  $(3) .*FAIL\|passed, " $(BROKEN)/$(1)_shift.log
endef

test-scan-sim: $(NETLIST_SIM)/rtr_port/chains.expect $(CELL_MODELS) $(call stamp,tb/scan_shift_tb.sv) $(call stamp,tb/netlist_dut.svh)
	@mkdir -p $(BROKEN)
	$(call broken_chain,swap,--swap 1:100 2:700,1)
	$(call broken_chain,loop,--swap 0:200 0:300,0)
	$(call broken_chain,skip,--skip 3:500,3)
	$(call broken_chain,invert,--invert 2,2)
	$(call broken_chain,open,--cut scan_out[1],1)
	@echo "test-scan-sim: every faulty chain failed"
	$(PYTHON) scripts/break_netlist.py $(PORT_NETLIST) $(BROKEN)/gate.v --top rtr_port --tie-low $(GATE_TIED) SE
	! $(NETLIST_POPPY) tb/scan_shift_tb.sv $(CELL_MODELS) $(MACRO_MODELS) $(BROKEN)/gate.v --top scan_shift_tb \
	  +chains=$(NETLIST_SIM)/rtr_port/chains.expect +scan_flops=$(PORT_SCAN_FLOPS) +sram_clocks=$(PORT_SRAM_CLOCKS) \
	  > $(BROKEN)/gate_shift.log 2>&1
	@grep "FAIL" $(BROKEN)/gate_shift.log | grep -qF "SRAM clock $(GATE_STOPPED) " \
	  || (echo "test-scan-sim: $(GATE_STOPPED) did not fail"; exit 1)
	@test $$(grep -c "FAIL" $(BROKEN)/gate_shift.log) -eq 1 \
	  || (echo "test-scan-sim: more than $(GATE_STOPPED) failed"; grep "FAIL" $(BROKEN)/gate_shift.log; exit 1)
	@grep -h "FAIL\|passed, " $(BROKEN)/gate_shift.log
	@echo "test-scan-sim: the SRAM clock of the gate without test enable failed"

# in_up left undriven must be named as X
test-xsim: $(CELL_MODELS) $(call stamp,tb/netlist_xcheck_tb.sv) $(call stamp,tb/netlist_dut.svh) $(PORT_NETLIST)
	@mkdir -p $(BROKEN)
	$(PYTHON) scripts/break_netlist.py $(PORT_NETLIST) $(BROKEN)/cut_in_up.v --top rtr_port --cut in_up
	! $(NETLIST_POPPY) tb/netlist_xcheck_tb.sv $(CELL_MODELS) $(MACRO_MODELS) $(BROKEN)/cut_in_up.v \
	  --top netlist_xcheck_tb > $(BROKEN)/cut_in_up.log 2>&1
	@grep -q "X output in_up:" $(BROKEN)/cut_in_up.log || (echo "test-xsim: in_up was not named"; exit 1)
	@grep -h "X output" $(BROKEN)/cut_in_up.log
	@echo "test-xsim: the undriven output failed the check"
