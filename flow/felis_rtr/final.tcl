# ============================================================================
# final.tcl
# Felis-RTR top level final database and cell figures
# ============================================================================

set build $::env(BUILD_DIR)

source flow/libraries.tcl
read_db $build/7_route.odb

write_db      $build/final.odb
write_def     $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build/final.v

# ----------------------------------------------------------------------------
# Cell area and hold buffers
# ----------------------------------------------------------------------------

# Hold buffers must stay under 10% of the cell area of the level, fill,
# taps and macros aside
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set cells 0
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER)} [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_buffers
  }
}
set line [format "cells %d area %.1f um2, hold buffers %d area %.1f um2 (%.1f%%)" \
  $cells $cell_area $hold_buffers $hold_area [expr {100.0 * $hold_area / $cell_area}]]
puts "Final: $line"
set report [open $build/reports/cell_area.txt w]
puts $report $line
close $report
