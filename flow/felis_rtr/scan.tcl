# ============================================================================
# scan.tcl
# Felis-RTR top level scan chains
# ============================================================================

# Four chains on clk_core and one on clk_fabric; the partitions' chains
# 0 to 15 pass through the top on wires alone.
set scan_chains {
  {clk_core   16 4}
  {clk_fabric 20 1}
}

# Synchronizer flops stay plain and out of the chains, so that no chain
# ends on a first stage or crosses between the clocks there. Spare flops
# stay plain too, as a scan flop would overlap the next cell of its group.
set scan_exclude {
  *_sync.*
  spare_*
}
