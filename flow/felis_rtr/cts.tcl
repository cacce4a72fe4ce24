# ============================================================================
# cts.tcl
# Felis-RTR top level clock trees and repair
# ============================================================================

set build $::env(BUILD_DIR)
set sdc   constraints/felis_rtr_func.sdc
file mkdir $build/reports

source flow/felis_rtr/corners.tcl
read_db $build/5_stitch.odb
read_sdc $sdc
source $platform/setRC.tcl
source flow/dont_use.tcl
source $::env(ROUTER_COMMANDS)
source flow/hold.tcl
source flow/reports.tcl
source flow/felis_rtr/clocks.tcl
source flow/felis_rtr/crossbar.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Pins beside the straps
# ----------------------------------------------------------------------------

# The pins are placed from the frozen table before the grid, and the M5 and
# M7 straps run to the north and south edges. The table keeps every pin a
# free track from the straps, so a pin that a strap shorts or blocks stops
# the flow here instead of moving.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clear [expr {round(0.096 * $dbu)}]

proc strap_boxes {layer} {
  set boxes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
          lappend boxes [list [$box xMin] [$box xMax] $net [$box yMin] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

foreach layer {M5 M7} {
  set straps [strap_boxes $layer]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $layer} continue
        foreach strap $straps {
          lassign $strap s1 s2 net t1 t2
          if {[$box xMax] + $clear > $s1 && [$box xMin] - $clear < $s2 \
              && [$box yMax] > $t1 && [$box yMin] < $t2} {
            error "pin [$bterm getName] on $layer lies within [expr {double($clear) / $dbu}] um of a [$net getName] strap; the pin table must keep it clear"
          }
        }
      }
    }
  }
}
puts "Pins clear of the M5 and M7 straps"

# The supply pins that the floorplan placed on M7 at the north edge lie
# beside the straps; each is laid on the nearest strap of its own net.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M7"} continue
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
      lassign [list [$box yMin] [$box yMax] [$box getTechLayer]] y1 y2 layer
      set nearest {}
      foreach strap [strap_boxes M7] {
        lassign $strap s1 s2 net
        if {$net ne [$bterm getNet]} continue
        set distance [expr {abs(($s1 + $s2) / 2 - $center)}]
        if {$nearest eq {} || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $s1 $s2]
        }
      }
      if {$nearest eq {}} continue
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer [lindex $nearest 1] $y1 [lindex $nearest 2] $y2
      puts "Supply pin [$bterm getName] laid on its strap at [expr {double([lindex $nearest 1]) / $dbu}] um"
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Each gate of a gated bank clocks up to 64 flops through the branch that
# the tree builds below it, and its clock pin leads those flops by its own
# delay and that branch. The RTL's ICGx1 is sized up to ICGx4, 0.04 um2
# more, which drives the branch with a sharper edge. In a trial on the
# partition it took 6 ps off the lead of the output register's gates and
# 10 ps of setup slack back at their enables, which arrive late from the
# crossbar. The SRAMs' gates drive one pin each and stay as they are.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set sized_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_L"} continue
  if {![string match *_bank.g_slice* [$inst getName]]} continue
  $inst swapMaster $gate_master
  incr sized_gates
}
puts "Clock gates sized to ICGx4: $sized_gates"

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every switching port gets a buffer of its own, kept through repair. Those
# of the link and partition scan ports stand at their pins, in the rows
# between the die edge and the partition, so that each stub stays short on
# both sides of its buffer.
proc reaches_partition {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "rtr_port"} {
      return 1
    }
  }
  return 0
}

foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSpacing]

proc place_at_pin {buffer bterm} {
  global block core site
  set inst [$block findInst [get_full_name $buffer]]
  set box  [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
  $inst setLocation [expr {$x - ($x - [$core xMin]) % $site}] $y
  $inst setPlacementStatus PLACED
}

set data_inputs {}
foreach port [all_inputs -no_clocks] {
  lappend data_inputs [get_full_name $port]
}
set port_buffers {}
set edge_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set at_edge [reaches_partition $net]
  if {[$bterm getIoType] eq "OUTPUT"} {
    set driver TIE
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[[$iterm getInst] getMaster] getName]
      }
    }
    if {[regexp {^TIE} $driver] || (!$at_edge && [regexp {^(BUF|INV)} $driver])} continue
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_ports [$bterm getName]] \
      -buffer_name port_buffer -net_name port_net]
  } else {
    if {[$bterm getName] ni $data_inputs} continue
    set loads [$net getITerms]
    if {[llength $loads] == 0} continue
    if {!$at_edge && [llength $loads] == 1} {
      set master [[[lindex $loads 0] getInst] getMaster]
      if {[regexp {^(BUF|INV)} [$master getName]]} continue
    }
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port_net]
  }
  if {$at_edge} {
    place_at_pin $buffer $bterm
    incr edge_buffers
  }
  lappend port_buffers $buffer
}
set_dont_touch $port_buffers
puts "Port buffers: [llength $port_buffers] ports buffered, $edge_buffers of them at the die edge"
detailed_placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# One tree a clock from the south center. The partitions' clock pins are
# sinks with the insertion delay of their timing view, so the top's own
# registers are delayed to meet the partitions' registers behind the pins.
# The clock gates, of the gated banks and of the injection queue's SRAMs,
# are sinks beside the flops, with the tree below each gate balanced
# against them and no copies made, as in the partition. clk_fabric reaches
# the register block alone.
build_clock_tree 20 \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Clock figures
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set published [read_published_latency build/rtr_port/reports/clock_latency.txt]
file delete $build/reports/cts_latency.txt
foreach corner {slow fast} {
  report_clock_latency -digits 1 -scenes $corner >> $build/reports/cts_latency.txt
  puts "Mean clock arrival $corner: [format %.1f [mean_clock_arrival clk_core $corner]] ps"
}
clock_balance $build cts_tree $published
report_clock_skew -digits 1 > $build/reports/cts_skew.txt

# ----------------------------------------------------------------------------
# Scan chains along the tree
# ----------------------------------------------------------------------------

source flow/scan_restitch.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The functional SDC holds scan_en at 0, which leaves the shift paths from
# QN to SI without a hold check. The session frees scan_en so that they get
# their hold buffers here, and drops the paths from scan_en itself, which
# each mode holds constant.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

estimate_parasitics -placement
repair_design_ports -slew_margin 10 -cap_margin 10

# The crossbar and the partitions' inner edges crowd the center, so repair
# works from a global route, as in the partition.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Partition pin delay
# ----------------------------------------------------------------------------

# The tree balances the top's registers against the late insertion delay of
# the partition's view, and routed clock wires come out longer than the
# tree's estimate, so the top's boundary registers end up later than the
# partitions' port registers. A buffer ahead of each partition clock pin
# takes up that offset. Each size is tried on the global route, and the one
# that leaves the smallest arrival difference at the worse corner is kept.
proc delay_partition_pins {cell} {
  set buffers {}
  foreach block [get_cells -filter "ref_name == rtr_port" *] {
    lappend buffers [insert_buffer -buffer_cell $cell -load_pins [get_pins [get_full_name $block]/clk_core] \
      -buffer_name clock_pin_buffer -net_name clock_pin_net]
  }
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  return $buffers
}

proc worst_difference {build stage published} {
  clock_balance $build $stage $published
  set file [open $build/reports/${stage}_clock_balance.txt]
  set worst 0.0
  foreach line [split [read $file] "\n"] {
    if {[regexp {worst arrival difference +([-0-9.]+)} $line -> difference]} {
      set worst [expr {max($worst, $difference)}]
    }
  }
  close $file
  return $worst
}

set best_cell ""
set best [worst_difference $build cts_groute $published]
foreach cell {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L} {
  run_and_undo {
    global_route -start_incremental
    delay_partition_pins $cell
    set worst [worst_difference $build cts_trial $published]
  }
  puts [format "Partition pin delay %-18s worst arrival difference %6.1f" $cell $worst]
  if {$worst < $best} {
    set best $worst
    set best_cell $cell
  }
}
file delete $build/reports/cts_trial_clock_balance.txt
puts "Partition pin delay: [expr {$best_cell eq "" ? "none" : $best_cell}]"

global_route -start_incremental
if {$best_cell ne ""} {
  set_dont_touch [delay_partition_pins $best_cell]
  global_route -start_incremental
}

repair_design_ports -slew_margin 10 -cap_margin 10
# Setup is repaired to 30 ps here and to 25 ps at global route, above the
# release's +20 ps at sign-off, as in the partition.
hold_out_scan_hops
repair_timing -setup -setup_margin 30
repair_crossbar_hold 15
release_scan_hops
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
stage_reports $build cts
clock_balance $build cts $published
report_clock_skew -digits 1

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db  $build/6_cts.odb
write_def $build/6_cts.def
