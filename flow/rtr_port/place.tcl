# ============================================================================
# place.tcl
# Network port partition global and detailed placement
# ============================================================================

set build $::env(BUILD_DIR)
file mkdir $build/reports

source flow/libraries.tcl
read_db $build/3_pdn.odb
read_sdc constraints/rtr_port_func.sdc
source $platform/setRC.tcl
source flow/dont_use.tcl
source $::env(REPAIR_COMMANDS)
source $::env(ROUTER_COMMANDS)

# The partition routes on M2 to M6, clocks from M4 up
set_routing_layers -signal M2-M6 -clock M4-M6

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

source flow/spares.tcl

# ----------------------------------------------------------------------------
# Data-flow guides
# ----------------------------------------------------------------------------

# Two fences follow the data flow: the input register along the outer
# edge, beside the link pins, and the traversal and output registers, the
# prefetch state and the request logic along the inner edge, beside the
# grant, request, traversal and crossbar pins. The prefetch heads stay
# free: held at the inner edge with their select, all four of them cross
# the SRAM column ahead of the select, and 1,463 nets then needed the 902
# tracks across it. Each fence is sized to its cells at the guide density.
# The placer closes a fence to all other cells, so the fences hold only for
# global placement and legalization and are removed before repair.
#
# The output register's clock gates open on the crossbar valid, which
# arrives 720 ps into the cycle, so the register, its credit counters and
# its gates are kept beside the crossbar pins. Spread along the partition, each gate needed a
# deeper tree below it, and its lead then cost the enable its setup margin.
set guide_density 0.60

set block [ord::get_db_block]

proc is_register {inst} {
  regexp {^(SDF|DFF|DLL|DHL)} [[$inst getMaster] getName]
}

proc is_gate {inst} {
  regexp {^ICG} [[$inst getMaster] getName]
}

proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

proc cell_area {insts} {
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  return $area
}

# A fence of full core height at one side, wide enough for its cells
proc fence {name side insts density} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set core   [$block getCoreArea]
  set area   [cell_area $insts]
  set height [expr {double([$core dy]) / $dbu}]
  set width  [expr {round($area / $density / $height * $dbu)}]
  if {$side eq "outer"} {
    set box [list [$core xMin] [$core yMin] [expr {[$core xMin] + $width}] [$core yMax]]
  } else {
    set box [list [expr {[$core xMax] - $width}] [$core yMin] [$core xMax] [$core yMax]]
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "Guide %s: %d cells, %.0f um2, x %.1f to %.1f um" $name [llength $insts] $area \
    [expr {double([lindex $box 0]) / $dbu}] [expr {double([lindex $box 2]) / $dbu}]]
  return $region
}

# Input register and its clock gates by name
set outer {}
foreach inst [$block getInsts] {
  if {([is_register $inst] || [is_gate $inst]) && [regexp {^u_input\.u_ir_bank\.} [plain_name $inst]]} {
    lappend outer $inst
  }
}

# Traversal registers, the output register with its credit counters, and
# prefetch state by name, the clock gates of both registers, and the gates
# that drive the request and traversal pins
set inner {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[is_register $inst] && [regexp {^(u_output\.|u_queue\.(u_st_bank\.|g_prefetch\[\d\]\.u_prefetch\.(entry_|port|side|landing)))} $name]} {
    lappend inner $inst
  } elseif {[is_gate $inst] && [regexp {^(u_output\.u_out_bank\.|u_queue\.u_st_bank\.)} $name]} {
    lappend inner $inst
  }
}
set cone_ends [get_ports {req_* st_*}]
foreach cell [get_fanin -to $cone_ends -only_cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst ne "NULL" && ![is_register $inst] && ![[$inst getMaster] isBlock]} {
    lappend inner $inst
  }
}

set fences [list [fence link_side outer $outer $guide_density] [fence inner_edge inner $inner $guide_density]]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# A density a little above the 55% of the outline leaves room for the
# clock tree, hold buffers and repair near where they are needed.
global_placement_seeded 1 -timing_driven -routability_driven -density 0.65

write_db  $build/4_1_global.odb

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# scan_en is constant by case analysis in the functional mode, but it still
# needs its buffer tree for shift, which repair_design_ports gives it.
detailed_placement
foreach region $fences {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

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
