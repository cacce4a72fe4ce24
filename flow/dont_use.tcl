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
