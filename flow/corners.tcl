# ============================================================================
# corners.tcl
# Slow and fast timing views for repair
# ============================================================================

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM

define_corners slow fast

# Standard cells, LVT and SLVT
foreach {name corner} {slow SS fast FF} {
  foreach vt {L SL} {
    foreach group {INVBUF_ SIMPLE_ AO_ OA_} {
      read_liberty -corner $name [glob $lib_dir/asap7sc7p5t_${group}${vt}VT_${corner}_nldm_*.lib.gz]
    }
    read_liberty -corner $name [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib]
  }

  # The SRAM has its typical view only, at both corners
  read_liberty -corner $name $lib_dir/fakeregfile_64x64.lib
}
