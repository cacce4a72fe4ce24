# ============================================================================
# cts.tcl
# Network port partition clock tree and repair
# ============================================================================

set build $::env(BUILD_DIR)
set sdc   constraints/rtr_port_func.sdc
file mkdir $build/reports
file delete $build/reports/cts_latency.txt

source flow/corners.tcl
read_db $build/5_stitch.odb
read_sdc $sdc
source $platform/setRC.tcl
source flow/dont_use.tcl
source $::env(ROUTER_COMMANDS)
source flow/hold.tcl
source flow/reports.tcl
source flow/rtr_port/hold.tcl

set_routing_layers -signal M2-M6 -clock M4-M6

# The tree is routed on M5 and M6, so its wires are priced at M5 and not at
# the platform's average clock wire, which is almost three times as resistive.
set_wire_rc -clock -layer M5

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

# Every switching port gets a buffer of its own, kept through repair and
# placed at its pin. A driver or load that synthesis or repair put deep in
# the partition would otherwise see the whole wire to the edge, which set
# the slew at the top's link pins (0.42 ns against 0.32 ns).
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  lappend data_inputs [get_full_name $port]
}
set block [ord::get_db_block]
set core  [$block getCoreArea]
set site  [expr {[[lindex [$block getRows] 0] getSpacing]}]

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
  $inst setLocation [expr {$x - $x % $site}] $y
  $inst setPlacementStatus PLACED
}

set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  if {[$bterm getIoType] eq "OUTPUT"} {
    set driver TIE
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[[$iterm getInst] getMaster] getName]
      }
    }
    if {[regexp {^TIE} $driver]} continue
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_ports [$bterm getName]] \
      -buffer_name port_buffer -net_name port_net]
  } elseif {[$bterm getName] in $data_inputs} {
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port_net]
  } else {
    continue
  }
  place_at_pin $buffer $bterm
  lappend port_buffers $buffer
}
set_dont_touch $port_buffers
puts "Port buffers: [llength $port_buffers] ports buffered"
detailed_placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# One tree from the pin in the middle of the inner edge. The clock gates'
# clock pins are sinks of this tree beside the free flops, and the tree
# below each gate, to its bank's flops or to its SRAM's clock pin, is
# balanced against them, so no macro tree of its own is built. The gates are
# not copied: the RTL has one for every 64 flops, and in a trial the copies
# that the tree made (306) halved the mean lead but still left the output
# register's gates short of their setup margin, for 80 um2 of gates. The
# skew limit is held tight because the port registers must stay within
# 10 ps of the published latency.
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
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_64x64" *] -filter "name == rclk || name == wclk"]
foreach corner {slow fast} {
  report_clock_latency -digits 1 -scenes $corner
  report_clock_latency -digits 1 -scenes $corner >> $build/reports/cts_latency.txt
  puts "Mean clock arrival $corner: [format %.1f [mean_clock_arrival clk_core $corner]] ps"
  foreach pin $sram_pins {
    report_arrival -digits 1 -scene $corner $pin >> $build/reports/cts_latency.txt
  }
}
report_clock_skew -digits 1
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

# Over the SRAMs only M5 and M6 are free, and the wide flit paths that cross
# them east to west take detours there that placement estimates do not see
# (twice the wire of the estimate on the grant to traversal paths). Repair
# therefore works from a global route.
set_global_routing_layer_adjustment M2-M6 0.25
global_route -allow_congestion
estimate_parasitics -global_routing

global_route -start_incremental
repair_design_ports -slew_margin 10 -cap_margin 10
# Setup is repaired to 30 ps here and to 25 ps at global route, above the
# release's +20 ps at sign-off. With 10 and 5 ps the partition signed off at
# +19.1 ps, on output paths that met the repair's margin and were left alone.
hold_out_scan_hops
hold_out_crossbar_inputs
repair_timing -setup -setup_margin 30
repair_hold 15
release_crossbar_inputs
repair_hold 0
release_scan_hops
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
stage_reports $build cts
report_clock_skew -digits 1

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db  $build/6_cts.odb
write_def $build/6_cts.def
