# ============================================================================
# route.tcl
# Felis-RTR top level global and detailed routing
# ============================================================================

set build $::env(BUILD_DIR)
set sdc   constraints/felis_rtr_func.sdc
file mkdir $build/reports

source flow/felis_rtr/corners.tcl
read_db $build/6_cts.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
source flow/dont_use.tcl
source $::env(ROUTER_COMMANDS)
source flow/hold.tcl
source flow/reports.tcl
source flow/felis_rtr/clocks.tcl
source flow/felis_rtr/crossbar.tcl
set published [read_published_latency build/rtr_port/reports/clock_latency.txt]

# Shift paths keep their hold check, as in the tree's session
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# M8 and M9 carry only power
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Without -allow_congestion an overflow ends the stage here, with the
# congestion report written
global_route -congestion_report_file $build/reports/groute_congestion.rpt -verbose

estimate_parasitics -global_routing
stage_reports $build groute
clock_balance $build groute $published
write_db $build/7_1_groute.odb

# A miss this large points at placement or the tree, not at repair
set groute_wns [worst_slack -max -scene slow]
if {$groute_wns < -50} {
  error "setup at global route is [format %.1f $groute_wns] ps, beyond what repair should take on"
}

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design_ports -slew_margin 10 -cap_margin 10
hold_out_scan_hops
repair_timing -setup -setup_margin 25
repair_crossbar_hold 15
release_scan_hops
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/groute_congestion.rpt

estimate_parasitics -global_routing
stage_reports $build groute_repair
write_db $build/7_2_repair.odb

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set_thread_count 8
detailed_route \
  -output_drc $build/reports/route_drc.rpt \
  -droute_end_iter 64 \
  -or_seed 1 \
  -verbose 1

# ----------------------------------------------------------------------------
# Hold on extracted wires
# ----------------------------------------------------------------------------

# Hold is repaired once more on extracted wires, which move the short
# paths against the global route, and the nets it touched are routed again.
extract_for_timing -ext_model_file $platform/rcx_patterns.rules
stage_reports $build droute
clock_balance $build droute $published

# ----------------------------------------------------------------------------
# Partition pin buffers on extracted wires
# ----------------------------------------------------------------------------

# The tree's stage chose the buffers ahead of the partition clock pins from
# global routes, on which the top's clock wires read slower than extracted.
# Each buffer is now sized so that its partition's mean register arrival
# comes nearest the top's boundary registers at the worse corner. Sizing
# keeps the nets, so the extracted wires stay valid for the choice.
set registers [boundary_registers]
set top_means [dict create]
foreach corner {slow fast} {
  dict set top_means $corner [boundary_mean $registers $corner]
}
foreach block [get_cells -filter "ref_name == rtr_port" *] {
  set pin    [get_pins [get_full_name $block]/clk_core]
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  if {![string match clock_pin_buffer* [get_full_name $driver]]} continue
  unset_dont_touch $driver
  set best {}
  foreach cell {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
    replace_cell $driver $cell
    set offset 0.0
    foreach corner {slow fast} {
      set arrival [expr {[mean_rise_arrival $pin $corner] + [dict get $published $corner mean]}]
      set offset  [expr {max($offset, abs($arrival - [dict get $top_means $corner]))}]
    }
    if {$best eq {} || $offset < [lindex $best 0]} {
      set best [list $offset $cell]
    }
  }
  replace_cell $driver [lindex $best 1]
  set_dont_touch $driver
  puts [format "Partition pin buffer of %s: %s, %.1f ps from the top's boundary registers" \
    [get_full_name $block] [lindex $best 1] [lindex $best 0]]
}

global_route -start_incremental
detailed_placement
hold_out_scan_hops
repair_crossbar_hold 10
release_scan_hops
keep_crossbar
repair_hold $extraction_allowance
free_crossbar
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/groute_congestion.rpt
detailed_route \
  -output_drc $build/reports/route_drc.rpt \
  -droute_end_iter 64 \
  -or_seed 1 \
  -verbose 1

# The kit's LEF has no antenna rules, so this finds nothing unless that changes
check_antennas -report_file $build/reports/antenna.rpt

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

# Saved before extraction, which drops the router's patches
write_db  $build/7_route.odb
write_def $build/7_route.def

extract_for_timing -ext_model_file $platform/rcx_patterns.rules
stage_reports $build route
clock_balance $build route $published
report_clock_skew -digits 1
