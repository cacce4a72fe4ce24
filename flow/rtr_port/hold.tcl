# ============================================================================
# hold.tcl
# Partition crossbar inputs held to their budget
# ============================================================================

# The crossbar inputs take their 30 ps budget and no margin. The budget
# already leaves 40 ps for the clock difference between two partitions, and
# this level's own analysis of these inputs read 8.9 to 26.6 ps more
# pessimistic than the flat one at the fast corner in run r18, so a margin
# would pay for that difference a third time.
#
# Setup repair pads hold as well, and with the output register fenced
# beside the crossbar pins these inputs meet a margin only narrowly. They
# are held out of setup repair and of the repair with a margin, like the
# shift hops, and repaired to the budget alone after it.
proc hold_out_crossbar_inputs {} {
  global xbar_inputs
  set_false_path -hold -from $xbar_inputs
}

proc release_crossbar_inputs {} {
  global xbar_inputs
  unset_path_exceptions -hold -from $xbar_inputs
}
