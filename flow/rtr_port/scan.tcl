# ============================================================================
# scan.tcl
# Network port partition scan chains
# ============================================================================

# Four chains on clk_core, scan_in[3:0] to scan_out[3:0]
set scan_chains {
  {clk_core 0 4}
}

# Every flop of the partition is on a chain but the spare flops, which
# placement adds after the swap and which must keep their plain cell
set scan_exclude {
  spare_*
}
