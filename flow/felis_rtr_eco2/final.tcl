# ============================================================================
# final.tcl
# ECO 2 top level final database and netlist
# ============================================================================

set build $::env(BUILD_DIR)

source flow/lefs.tcl
source flow/libraries.tcl
read_def $build/eco_spliced.def

write_db      $build/final.odb
write_def     $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build/final.v
