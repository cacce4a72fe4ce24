# ============================================================================
# synth.tcl
# gatesyn synthesis of one level at the slow corner
# ============================================================================

# tools.mk passes the level's settings in SYNTH_* variables.

set top      $::env(SYNTH_TOP)
set out      $::env(SYNTH_OUT)
set lib_dir  $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first library sets the units (ps, fF). LVT is the main threshold and
# gives the flops; SLVT is there for the late paths.
foreach vt {L SL} {
  foreach group {INVBUF_ SIMPLE_ AO_ OA_} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}${vt}VT_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib]
}

# Macros last, since their files are in ns and pF
read_liberty $lib_dir/fakeregfile_64x64.lib
foreach lib $::env(SYNTH_EXTRA_LIBS) {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Every flop must have a scan twin (SDFH), so DFFHQx4, the set/reset flop
# and the negative-edge flops are barred. Scan flops and clock gates come
# only from the scan swap and the RTL's wrappers. The thinnest cells crowd
# the pins, as in the kit's own flow.
set_dont_use {
  *DFFHQx4_ASAP7*
  *DFFASRHQN*
  *DFFL*
  *DHL* *DLL*
  *SDF*
  *x1p*_ASAP7* *xp*_ASAP7*
}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Registers keep their names and are neither joined nor inverted, so that
# sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$::env(SYNTH_BLACKBOX) ne ""} {
  read_rtl -top $top -blackbox $::env(SYNTH_BLACKBOX) {*}$::env(SYNTH_RTL)
} else {
  read_rtl -top $top {*}$::env(SYNTH_RTL)
}
link_design $top

# Instantiated clock gates stay, also one that is always open
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

write_reference -findings $out/ref.findings $out/ref.v

synthesize -stages $out/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist $out/synth.v
report_results               > $out/results.txt
report_cell_usage            > $out/cells.txt
report_checks -path_count 20 > $out/timing.txt

# SLVT share of the cells, against the specification's 32%
set total 0
set fast 0
foreach cell [get_cells *] {
  incr total
  if {[string match *_ASAP7_75t_SL [get_property $cell ref_name]]} {
    incr fast
  }
}
set share [expr {100.0 * $fast / max($total, 1)}]
puts [format "SLVT cells: %d of %d (%.1f%%)" $fast $total $share]
set report [open $out/vt.txt w]
puts $report [format "slvt_cells %d\ntotal_cells %d\nslvt_pct %.2f" $fast $total $share]
close $report
if {$share > 32.0} {
  error [format "SLVT share %.1f%% is over 32%%" $share]
}
