# ============================================================================
# hold.tcl
# Hold repair by path class
# ============================================================================

source flow/scan_chains.tcl

# The router's own hold repair command, repair_hold_cells, which repairs
# only ends under the margin and pads none that meet it
source $::env(REPAIR_COMMANDS)

# The delay cells stay barred for repair and buffering, where they are
# slow, and are freed for hold repair alone: for a given delay they take
# about half the area of the buffers that it would chain otherwise.
proc repair_hold {margin} {
  unset_dont_use [get_lib_cells HB*xp67_ASAP7*]
  repair_hold_cells $margin
  set_dont_use [get_lib_cells HB*xp67_ASAP7*]
}

# Hold repair by path class, at every level:
#   functional paths and scan ports  15 ps margin, 10 ps on extracted wires
#   partition crossbar inputs        their 30 ps budget, no margin
#                                    (flow/rtr_port/hold.tcl)
#   top crossbar nets                kept, short center sources floored
#                                    before the crossbar
#                                    (flow/felis_rtr/crossbar.tcl)
#   shift hops inside a level        no margin, extracted wires only
#
# The margin covers the paths between levels, where flat timing and the
# level's own differ. Shift hops between two flops of the level hang on one
# tree that sign-off times the same way, so they take only the constraints'
# own uncertainty and derates. Estimated wires price the tree's branches
# above extraction, and setup repair pads hold as well, so the hops are held
# out of every repair on estimated wires.
proc hold_out_scan_hops {} {
  set_false_path -hold -to [scan_hop_pins [ord::get_db_block]]
}

proc release_scan_hops {} {
  unset_path_exceptions -hold -to [scan_hop_pins [ord::get_db_block]]
}

# The classes without a margin are repaired last, on extracted wires, to
# 3 ps. Sign-off's own extraction read the hold of the thinnest shift hops
# up to 1.24 ps below this flow's (run r25, into
# u_queue.g_prefetch[1].u_prefetch.g_entry[2] bit 5: -0.24 ps at sign-off
# after a repair to 1 ps here).
set extraction_allowance 3
