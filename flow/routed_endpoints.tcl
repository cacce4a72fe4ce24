# ============================================================================
# routed_endpoints.tcl
# Setup endpoints of a routed level on its extraction
# ============================================================================

set build $::env(BUILD_DIR)
set level $::env(LEVEL)

if {$level eq "felis_rtr"} {
  source flow/felis_rtr/corners.tcl
} else {
  source flow/corners.tcl
}
source $::env(ROUTER_COMMANDS)
read_db $build/final.odb

set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef

# Every endpoint within 300 ps of failing, so that each class has its worst
source flow/reports.tcl
endpoint_table $build routed 300
