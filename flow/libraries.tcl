# ============================================================================
# libraries.tcl
# Timing views for a layout session
# ============================================================================

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM

# The slow corner, unless a view of another corner is being written
set corner SS
if {[info exists ::env(VIEW_CORNER)]} {
  set corner [dict get {slow SS typical TT fast FF} $::env(VIEW_CORNER)]
}

# Standard cells, LVT and SLVT
foreach vt {L SL} {
  foreach group {INVBUF_ SIMPLE_ AO_ OA_} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}${vt}VT_${corner}_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib]
}

# Macros; the SRAM has its typical view only
read_liberty $lib_dir/fakeregfile_64x64.lib
if {[info exists ::env(BLOCK_LIBS)]} {
  foreach lib $::env(BLOCK_LIBS) {
    read_liberty $lib
  }
}
