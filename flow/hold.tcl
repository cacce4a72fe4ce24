# ============================================================================
# hold.tcl
# Hold repair by path class
# ============================================================================

source flow/scan_chains.tcl

# The delay cells stay barred for repair and buffering, where they are
# slow, and are freed for hold repair alone: for a given delay they take
# about half the area of the buffers that it would chain otherwise.
#
# The margin covers the paths between levels, where flat timing and the
# level's own differ. Shift hops between two flops of the level hang on one
# tree that sign-off times the same way, so they are held out of the first
# pass and repaired to the constraints' own uncertainty and derates alone.
proc repair_hold {margin} {
  set hops [scan_hop_pins [ord::get_db_block]]
  unset_dont_use [get_lib_cells HB*xp67_ASAP7*]
  set_false_path -hold -to $hops
  repair_timing -hold -hold_margin $margin
  unset_path_exceptions -hold -to $hops
  repair_timing -hold -hold_margin 0
  set_dont_use [get_lib_cells HB*xp67_ASAP7*]
}
