# ============================================================================
# route.tcl
# Network port partition global and detailed routing
# ============================================================================

set build $::env(BUILD_DIR)
set sdc   constraints/rtr_port_func.sdc
file mkdir $build/reports

source flow/corners.tcl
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
source flow/rtr_port/hold.tcl

# Shift paths keep their hold check, as in the tree's session
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Without -allow_congestion an overflow ends the stage here, with the
# congestion report written
global_route -congestion_report_file $build/reports/groute_congestion.rpt -verbose

estimate_parasitics -global_routing
stage_reports $build groute
write_db $build/7_1_groute.odb

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design_ports -slew_margin 10 -cap_margin 10
hold_out_scan_hops
hold_out_crossbar_inputs
repair_timing -setup -setup_margin 25
repair_hold 15
release_crossbar_inputs
repair_hold 0
release_scan_hops
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/groute_congestion.rpt

estimate_parasitics -global_routing
stage_reports $build groute_repair
write_db $build/7_2_repair.odb

# A miss left after repair points at placement or the tree
set repair_wns [worst_slack -max -scene slow]
if {$repair_wns < -20} {
  error "setup after repair at global route is [format %.1f $repair_wns] ps, beyond what detailed routing recovers"
}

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

# Extracted wires move the short paths by about 12 ps against the global
# route, so hold is repaired once more on them, and the nets it touched are
# routed again.
extract_for_timing -ext_model_file $platform/rcx_patterns.rules
stage_reports $build droute
global_route -start_incremental
hold_out_scan_hops
hold_out_crossbar_inputs
repair_hold 10
release_crossbar_inputs
release_scan_hops
repair_hold $extraction_allowance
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

# Fillers of both thresholds alone, since decaps placed after routing can
# break spacing to wires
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
report_clock_skew -digits 1
