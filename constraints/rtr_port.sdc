# ============================================================================
# rtr_port.sdc
# Network port partition constraints for both modes
# ============================================================================

# Times in ps, loads in fF. The mode file sets sdc_mode to func or shift.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

if {$sdc_mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 909
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  10 [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_en is held at its mode's value, so that the functional mode never
# times the shift path through the scan muxes and the shift mode only that.
set_case_analysis [expr {$sdc_mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical timing view only, so its arcs get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Timing views of the block are written without drivers, which would
# otherwise count into every arc of the view.
if {![info exists sdc_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set link_inputs  [get_ports {in_valid in_vc[*] in_flit[*] in_side[*] out_credit[*] out_up}]
set link_outputs [get_ports {in_credit[*] in_up out_valid out_vc[*] out_flit[*] out_side[*]}]
set top_inputs   [get_ports {core_reset core_open port_index[*] cfg_* gnt_valid gnt_vc[*]}]
set xbar_inputs  [get_ports {xb_valid xb_vc[*] xb_flit[*] xb_side[*]}]
set top_outputs  [get_ports {req_valid[*] req_port[*] req_level[*] st_valid st_vc[*] st_flit[*] st_side[*] cred_count[*]
                              cnt_in cnt_out cnt_drop[*]}]
set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The budgets follow from the top floorplan, a strip of about 400 x 100 um
# with the partitions at its ends, and from the paths measured after the
# clock tree at 909 ps (run r25). Each boundary path has 909 - 30 = 879 ps.
# The partition keeps the share that its own paths took at 1.0 ns, and the
# top, whose paths through the partition pins had 37 ps (requests) to 244 ps
# (crossbar) of slack at 909 ps, gives up the 91 ps.
#
#   link pins        the top's 350 ps plus its port buffer in the rows at
#                    the die edge (27 ps at SS) and two short stubs:
#                    350 + 30 + 5 = 385 ps
#   top outputs      launch, output inverter and pin buffer, 144 to 157
#                    ps after the tree at 909 ps, with 20 ps of margin
#                    in the partition: 909 - 30 - 170 = 709 ps
#   top inputs       launch 90 + crossing 80 + fanout at the pin 80 in
#                    the top: 250 ps
#   crossbar inputs  the partition's input buffer, OR input and setup,
#                    250 ps, so 879 - 250 = 629 ps; the top's latest
#                    arrival, from the crossbar select, was about 510 ps
#   scan pins        20% of the period
#
# In shift every port takes 20% of the 10 ns period, and the crossbar
# inputs keep their hold budget.
#
# The crossbar inputs take a hold budget in place of the 0 ps of the other
# inputs, so that hold repair puts no delay cell on their setup paths. It is
# the shortest flat path into these pins at the fast corner with the early
# derate, over every source in all four placements, less 40 ps for the
# clock difference between two partitions' port registers (two spreads and
# two errors of 10 ps). The top holds the paths from its injection and
# select registers, which lie nearest the crossbar, at 70 ps at least, and
# the shortest path from another partition measured 73.5 ps in run r18, so
# 70 - 40 = 30 ps.
set xbar_hold_budget 30

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

if {$sdc_mode eq "shift"} {
  set budget [expr {0.2 * $core_period}]
  set_input_delay  {*}$outside -max $budget [all_inputs -no_clocks]
  set_input_delay  {*}$outside -min 0       [all_inputs -no_clocks]
  set_output_delay {*}$outside -max $budget [all_outputs]
  set_output_delay {*}$outside -min 0       [all_outputs]
} else {
  set_input_delay  {*}$outside -max 385 $link_inputs
  set_input_delay  {*}$outside -min 0   $link_inputs
  set_output_delay {*}$outside -max 385 $link_outputs
  set_output_delay {*}$outside -min 0   $link_outputs

  set_input_delay  {*}$outside -max 250 $top_inputs
  set_input_delay  {*}$outside -min 0   $top_inputs
  set_input_delay  {*}$outside -max 629 $xbar_inputs
  set_input_delay  {*}$outside -min 0   $xbar_inputs
  set_output_delay {*}$outside -max 709 $top_outputs
  set_output_delay {*}$outside -min 0   $top_outputs

  set_input_delay  {*}$outside -max [expr {0.2 * $core_period}] $scan_inputs
  set_input_delay  {*}$outside -min 0   $scan_inputs
  set_output_delay {*}$outside -max [expr {0.2 * $core_period}] $scan_outputs
  set_output_delay {*}$outside -min 0   $scan_outputs
}

# The crossbar's sources launch in shift as they do in func, and the output
# registers' data pins keep their hold check there.
set_input_delay {*}$outside -min $xbar_hold_budget $xbar_inputs
