# ============================================================================
# paths.tcl
# ECO 2 paths through the taken spare cells
# ============================================================================

set build $::env(BUILD_DIR)
file mkdir $build/reports

source flow/felis_rtr/corners.tcl
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc constraints/felis_rtr_func.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef

# Every taken spare's output, and the endpoints that the change feeds
set taken [get_cells {spare_g00_nand0 spare_g00_nand1 spare_g00_inv0 spare_g00_aoi22 spare_g00_nor0 spare_g00_nor1
                      spare_g00_dff spare_g01_nor0 spare_g01_nor1 spare_g01_nand0 spare_g01_nand1 spare_g01_inv0
                      spare_g01_inv1 spare_g01_xor2 spare_g01_oai22 spare_g01_aoi22}]
set outputs [get_pins -of_objects $taken -filter "direction == output"]
set ends [list spare_g00_dff/D {u_ctrl.u_regs.u_hrdata_bank.g_slice[0].bits[6]$_SDFF_PP0_/D} \
  {u_ctrl.u_regs.u_hrdata_bank.g_slice[0].bits[0]$_SDFF_PP0_/D} {u_ctrl.u_regs.state[0]$_SDFFE_PP0P_/D} \
  {u_ctrl.u_regs.state[1]$_SDFFE_PP0P_/D} {u_ctrl.u_regs.ahb_hresp$_SDFFE_PP0P_/D} \
  {u_ctrl.u_regs.ahb_hreadyout$_SDFFE_PP1P_/D}]

# ----------------------------------------------------------------------------
# Slack of each endpoint, on the changed paths
# ----------------------------------------------------------------------------

set report [open $build/reports/eco_paths.txt w]
puts $report [format "%-58s %12s %12s %12s" endpoint setup_ss_ps hold_ss_ps hold_ff_ps]
foreach end $ends {
  set pin [get_pins $end]
  set row {}
  foreach {corner kind} {slow max slow min fast min} {
    set path [find_timing_paths -corner $corner -path_delay $kind -to $pin -through $outputs]
    if {[llength $path] == 0} {
      error "no path through a taken spare into $end at $corner"
    }
    lappend row [get_property [lindex $path 0] slack]
  }
  puts $report [format "%-58s %12.1f %12.1f %12.1f" $end {*}$row]
}

close $report
report_checks -corner slow -path_delay max -through $outputs -fields {slew cap input_pins} -digits 1 >> $build/reports/eco_paths.txt
report_checks -corner fast -path_delay min -through $outputs -fields {slew cap input_pins} -digits 1 >> $build/reports/eco_paths.txt
report_checks -corner fast -path_delay min -from [get_pins spare_g00_dff/QN] -fields {slew cap input_pins} -digits 1 \
  >> $build/reports/eco_paths.txt
puts [read [open $build/reports/eco_paths.txt] 900]
