# ============================================================================
# hold_repair.tcl
# Hold repair command of laypnr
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
