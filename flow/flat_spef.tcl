# ============================================================================
# flat_spef.tcl
# Extracted parasitics of a routed level
# ============================================================================

set build $::env(BUILD_DIR)

# The extraction builds a coarser network, with about half the resistance,
# when no Liberty is loaded, so the slow views are read first.
source flow/libraries.tcl
read_db $build/final.odb
source $platform/setRC.tcl

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
