# ============================================================================
# abstract.tcl
# Network port partition abstract for the top level
# ============================================================================

# Every layer that the partition uses is blocked over its whole outline, so
# the top routes over it on M7 alone and reaches the pins at the edges.

set build $::env(BUILD_DIR)
file mkdir $build/abstract

read_db $build/5_stitch.odb
write_abstract_lef -bloat_occupied_layers $build/abstract/rtr_port.lef
