# ============================================================================
# final.tcl
# Network port partition final database and abstract
# ============================================================================

set build $::env(BUILD_DIR)
file mkdir $build/final

source flow/libraries.tcl
read_db $build/7_route.odb

write_db      $build/final.odb
write_def     $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build/final.v

# Every layer that the partition uses is blocked over its outline, as for
# the placed abstract
write_abstract_lef -bloat_occupied_layers $build/final/rtr_port.lef
