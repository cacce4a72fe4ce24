# ============================================================================
# place.tcl
# Felis-RTR top level global and detailed placement
# ============================================================================

set build $::env(BUILD_DIR)
file mkdir $build/reports

source flow/libraries.tcl
read_db $build/3_pdn.odb
read_sdc constraints/felis_rtr_func.sdc
source $platform/setRC.tcl
source flow/dont_use.tcl
source $::env(REPAIR_COMMANDS)
source $::env(ROUTER_COMMANDS)

# The top routes on M2 to M7, clocks from M4 up; M8 and M9 carry power
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

source flow/spares.tcl

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The rows between the die edge and the partitions are kept for the link
# port buffers, which the clock tree stage places there. Soft blockages
# keep the global placer out and leave the taps legal.
set block [ord::get_db_block]
set core  [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rtr_port"} continue
  set box [$inst getBBox]
  if {[$box xMin] - [$core xMin] < [$core xMax] - [$box xMax]} {
    set blockage [odb::dbBlockage_create $block [$core xMin] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [$core xMax] [$box yMax]]
  }
  $blockage setSoft
}

# A density a little above the 52% of the center leaves room for the
# clock tree, hold buffers and repair near where they are needed.
global_placement_seeded 1 -timing_driven -routability_driven -density 0.65

write_db  $build/4_1_global.odb

# ----------------------------------------------------------------------------
# Spare flops of the register block
# ----------------------------------------------------------------------------

# A spare flop that stands inside the box of clk_fabric's registers after
# global placement moves to clk_fabric, so that a change in the register
# block finds a flop on its own clock. Every other spare flop stays on
# clk_core. The tree builder then hangs each on its nearest leaf.
set fabric_box {}
foreach cell [all_registers -clock clk_fabric -cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL" || [string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  if {$fabric_box eq {}} {
    set fabric_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $fabric_box x0 y0 x1 y1
    set fabric_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                         [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
if {$fabric_box eq {}} {
  error "no register on clk_fabric"
}
lassign $fabric_box x0 y0 x1 y1
set fabric_net [[$block findBTerm clk_fabric] getNet]
set fabric_spares {}
foreach inst [$block getInsts] {
  if {![string match spare_g*_dff [$inst getName]]} continue
  set box [$inst getBBox]
  if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
    $inst setDoNotTouch 0
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect $fabric_net
    $inst setDoNotTouch 1
    lappend fabric_spares [$inst getName]
  }
}
puts [format "Register block region: x %.3f to %.3f um, y %.3f to %.3f um, spare flops on clk_fabric: %s" \
  [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}] \
  [expr {[llength $fabric_spares] ? [join $fabric_spares] : "none"}]]

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# scan_en is constant by case analysis in the functional mode, but it still
# needs its buffer tree for shift, which repair_design_ports gives it.
estimate_parasitics -placement
repair_design_ports -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1                              > $build/reports/place_wns.txt
report_tns -digits 1                                           > $build/reports/place_tns.txt
report_checks -path_delay max -group_path_count 20 -digits 1   > $build/reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1    > $build/reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_limits.txt
report_design_area                                             > $build/reports/place_area.txt
check_setup -verbose                                           > $build/reports/place_check_setup.txt

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db  $build/4_place.odb
write_def $build/4_place.def
