# ============================================================================
# dont_use.tcl
# Cells that placement repair must not add
# ============================================================================

# As in synthesis: no flop without a scan twin, no new scan flop or clock
# gate, and none of the thinnest cells.
set_dont_use {
  *DFFHQx4_ASAP7* *DFFASRHQN* *DFFL* *DHL* *DLL* *SDF* *ICG*
  *x1p*_ASAP7* *xp*_ASAP7*
}


# The delay cells stay barred for repair and buffering, where they are
# slow, and are freed for hold repair alone: for a given delay they take
# about half the area of the buffers that it would chain otherwise.
proc repair_hold {margin} {
  unset_dont_use [get_lib_cells HB*xp67_ASAP7*]
  repair_timing -hold -hold_margin $margin
  set_dont_use [get_lib_cells HB*xp67_ASAP7*]
}
