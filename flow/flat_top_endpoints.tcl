# ============================================================================
# flat_top_endpoints.tcl
# Endpoints that the top level leaves unconstrained
# ============================================================================

set build     $::env(BUILD_DIR)
set top_build $::env(TOP_BUILD)
set mode      $::env(FLAT_MODE)
file mkdir $build/reports

source flow/libraries.tcl
read_db $top_build/final.odb

set ::clock_tree_built 1
read_sdc constraints/felis_rtr_$mode.sdc
set_propagated_clock [all_clocks]

check_setup -unconstrained_endpoints -verbose > $build/reports/top_unconstrained_$mode.txt
