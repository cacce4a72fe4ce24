# ============================================================================
# felis_rtr.sdc
# Felis-RTR top level constraints for both modes
# ============================================================================

# Times in ps, loads in fF. The mode file sets sdc_mode to func or shift.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$sdc_mode eq "shift"} {
  set core_period   10000
  set fabric_period 10000
} else {
  set core_period   909
  set fabric_period 2000
}

create_clock -name clk_core   -period $core_period   [get_ports clk_core]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  10 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_fabric]
set_clock_uncertainty -hold  10 [get_clocks clk_fabric]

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

# Timing views of the top are written without drivers, which would
# otherwise count into every arc of the view.
if {![info exists sdc_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set link_inputs  [get_ports {xm_in_valid xm_in_vc[*] xm_in_flit[*] xm_in_side[*] xm_out_credit[*] xm_out_up
                             xp_in_valid xp_in_vc[*] xp_in_flit[*] xp_in_side[*] xp_out_credit[*] xp_out_up
                             ym_in_valid ym_in_vc[*] ym_in_flit[*] ym_in_side[*] ym_out_credit[*] ym_out_up
                             yp_in_valid yp_in_vc[*] yp_in_flit[*] yp_in_side[*] yp_out_credit[*] yp_out_up}]
set link_outputs [get_ports {xm_in_credit[*] xm_in_up xm_out_valid xm_out_vc[*] xm_out_flit[*] xm_out_side[*]
                             xp_in_credit[*] xp_in_up xp_out_valid xp_out_vc[*] xp_out_flit[*] xp_out_side[*]
                             ym_in_credit[*] ym_in_up ym_out_valid ym_out_vc[*] ym_out_flit[*] ym_out_side[*]
                             yp_in_credit[*] yp_in_up yp_out_valid yp_out_vc[*] yp_out_flit[*] yp_out_side[*]}]
set local_inputs  [get_ports {loc_in_valid loc_in_class loc_in_flit[*] loc_in_side[*] loc_out_ready[*]}]
set local_outputs [get_ports {loc_in_ready[*] loc_out_valid loc_out_class loc_out_flit[*] loc_out_side[*]}]
set ahb_inputs    [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                              ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*]}]
set ahb_outputs   [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

# Chains 0 to 19 shift on clk_core, chain 20 on clk_fabric
set core_scan_inputs   [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                                   scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]
                                   scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
                                   scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set core_scan_outputs  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                                   scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]
                                   scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]
                                   scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set fabric_scan_inputs  [get_ports {scan_in[20]}]
set fabric_scan_outputs [get_ports {scan_out[20]}]
set core_reset_input    [get_ports rst_core_n]

# ----------------------------------------------------------------------------
# clk_core interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]

if {$sdc_mode eq "shift"} {
  set core_budget   [expr {0.2 * $core_period}]
  set fabric_budget [expr {0.2 * $fabric_period}]
  set core_inputs  [concat $link_inputs $local_inputs $core_scan_inputs $core_reset_input]
  set core_outputs [concat $link_outputs $local_outputs $core_scan_outputs]
  set_input_delay  {*}$core_outside -max $core_budget $core_inputs
  set_input_delay  {*}$core_outside -min 0            $core_inputs
  set_output_delay {*}$core_outside -max $core_budget $core_outputs
  set_output_delay {*}$core_outside -min 0            $core_outputs
} else {
  set_input_delay  {*}$core_outside -max 350 $link_inputs
  set_input_delay  {*}$core_outside -min 0   $link_inputs
  set_output_delay {*}$core_outside -max 350 $link_outputs
  set_output_delay {*}$core_outside -min 0   $link_outputs

  set_input_delay  {*}$core_outside -max 500 $local_inputs
  set_input_delay  {*}$core_outside -min 0   $local_inputs
  set_output_delay {*}$core_outside -max 500 $local_outputs
  set_output_delay {*}$core_outside -min 0   $local_outputs

  set core_budget [expr {0.2 * $core_period}]
  set_input_delay  {*}$core_outside -max $core_budget [concat $core_scan_inputs $core_reset_input]
  set_input_delay  {*}$core_outside -min 0            [concat $core_scan_inputs $core_reset_input]
  set_output_delay {*}$core_outside -max $core_budget $core_scan_outputs
  set_output_delay {*}$core_outside -min 0            $core_scan_outputs
}

# ----------------------------------------------------------------------------
# clk_fabric interfaces
# ----------------------------------------------------------------------------

if {$sdc_mode eq "shift"} {
  set ahb_budget [expr {0.2 * $fabric_period}]
} else {
  set ahb_budget 1000
}
set_input_delay  {*}$fabric_outside -max $ahb_budget $ahb_inputs
set_input_delay  {*}$fabric_outside -min 0           $ahb_inputs
set_output_delay {*}$fabric_outside -max $ahb_budget $ahb_outputs
set_output_delay {*}$fabric_outside -min 0           $ahb_outputs

set fabric_budget [expr {0.2 * $fabric_period}]
set_input_delay  {*}$fabric_outside -max $fabric_budget $fabric_scan_inputs
set_input_delay  {*}$fabric_outside -min 0              $fabric_scan_inputs
set_output_delay {*}$fabric_outside -max $fabric_budget $fabric_scan_outputs
set_output_delay {*}$fabric_outside -min 0              $fabric_scan_outputs

# ----------------------------------------------------------------------------
# Crossings between clk_core and clk_fabric
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Every path between them ends on a two-flop
# synchronizer or on a register that a synchronized handshake qualifies, so
# only its delay is bounded, to one core period, for the handshakes'
# settling time. The bound counts without the clock trees.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core]   -to [get_clocks clk_fabric]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# Hold between asynchronous clocks has no meaning; the synchronizers and
# the handshakes' stable data cover it.
set_false_path -hold -from [get_clocks clk_core]   -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
