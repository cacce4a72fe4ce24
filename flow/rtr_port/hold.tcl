# ============================================================================
# hold.tcl
# Partition hold repair against the crossbar budget
# ============================================================================

# The crossbar inputs are repaired to their budget alone, without the
# margin: their minimum input delay is raised by the margin while the
# repair runs. The budget already leaves 40 ps for the clock difference
# between two partitions, and this level's own analysis of these inputs
# read 8.9 to 26.6 ps more pessimistic than the flat one at the fast corner
# in run r18, so the margin would pay for that difference a third time.
proc repair_partition_hold {margin} {
  global outside xbar_inputs xbar_hold_budget
  set_input_delay {*}$outside -min [expr {$xbar_hold_budget + $margin}] $xbar_inputs
  repair_hold $margin
  set_input_delay {*}$outside -min $xbar_hold_budget $xbar_inputs
}
