# ============================================================================
# views.tcl
# Network port partition timing view, one corner
# ============================================================================

# One corner a session, since a view written with several corners loaded
# gets the slow clock to output.

set build $::env(BUILD_DIR)
set view  $::env(VIEW_CORNER)
file mkdir $build/abstract

source flow/libraries.tcl
read_db $build/5_stitch.odb

set sdc_views 1
read_sdc constraints/rtr_port_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name rtr_port_$view $build/abstract/rtr_port_$view.lib
