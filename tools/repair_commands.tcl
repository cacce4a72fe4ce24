# ============================================================================
# repair_commands.tcl
# Repair commands with laypnr's own options
# ============================================================================

# laypnr also pads ends that meet the hold margin narrowly (RSZ-9495),
# against coupling that no limit of this design asks for, unless
# -hold_missed_only is given. In the first integrated layout of release 1.2
# that padding put a delay cell on the top's link input ym_out_up, whose
# hold slack was then +34.9 ps at FF and its setup slack -0.3 ps at SS, and
# 39 delay cells behind the partition's crossbar inputs.
proc repair_hold_cells {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Ports under set_case_analysis (scan_en in the functional mode) keep all
# their loads unless -case_ports is given (RSZ-9702), and scan_en needs its
# buffer tree for shift.
proc repair_design_ports {args} {
  repair_design {*}$args -case_ports
}
