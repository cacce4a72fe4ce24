# ============================================================================
# scan_chains_spares_plan.tcl
# One chain of the spare cases
# ============================================================================

set scan_chains {
  {clk_core 0 1}
}
set scan_exclude {}
