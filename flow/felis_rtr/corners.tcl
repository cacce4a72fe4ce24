# ============================================================================
# corners.tcl
# Slow and fast views with the partition's
# ============================================================================

source flow/corners.tcl

# The partition's view of each corner, written in a session of its own
read_liberty -corner slow $::env(BLOCK_LIBS)
read_liberty -corner fast $::env(BLOCK_FAST_LIBS)
