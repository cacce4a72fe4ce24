# ============================================================================
# final_view.tcl
# Felis-RTR top level abstract and timing view
# ============================================================================

# One corner a session, with the partition's view of the same corner, and
# the SDC read without its drivers, as for the partition's views.

set build $::env(BUILD_DIR)
set view  $::env(VIEW_CORNER)
file mkdir $build/views

source flow/libraries.tcl
source $::env(ROUTER_COMMANDS)
read_db $build/final.odb

set sdc_views 1
set ::clock_tree_built 1
read_sdc constraints/felis_rtr_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_for_timing -ext_model_file $platform/rcx_patterns.rules

write_timing_model -library_name felis_rtr_$view $build/views/felis_rtr_$view.lib

if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/felis_rtr.lef
}
