# ============================================================================
# floorplan.tcl
# Felis-RTR top outline, partitions, SRAMs and pins
# ============================================================================

set build      $::env(BUILD_DIR)
set port_build [file join [file dirname $build] rtr_port]

source flow/lefs.tcl
source flow/libraries.tcl
read_verilog $build/synth/synth.v
link_design felis_rtr
read_sdc constraints/felis_rtr_func.sdc

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline is frozen with the RTL (plan, section 14). The strip holds
# two partitions stacked at each end with a plain channel between them, and
# the top's own logic in the center. The channel and the gap at the die
# edge are whole multiples of 0.192 um, so that the partitions' M4 and M6
# pins stay on the top's tracks. The gap holds rows for the buffers of the
# link ports.
set die_width   432.0
set die_height  100.17
set port_width  171.072
set port_height 48.0
set channel     4.032
set edge_gap    6.912
set target_util 0.52
set margin_x    1.08
set row_height  0.27

set port_master [$db findMaster rtr_port]
set port_size   [list [expr {double([$port_master getWidth]) / $dbu}] [expr {double([$port_master getHeight]) / $dbu}]]
if {abs([lindex $port_size 0] - $port_width) > 0.001 || abs([lindex $port_size 1] - $port_height) > 0.001} {
  error "rtr_port is $port_size um, not the frozen $port_width x $port_height um"
}

# The design is measured against the outline at 52% utilization: four
# partitions at their synthesized area and the top's cells, flops counted
# at the size of their scan twins.
set figures [open $port_build/reports/outline.txt]
set port_figures [read $figures]
close $figures
set port_area [expr {[dict get $port_figures cell_area] + [dict get $port_figures macro_area]}]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "rtr_port"} continue
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(S?L)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set total_area  [expr {4 * $port_area + $cell_area + $macro_area}]
set needed_die  [expr {ceil($total_area / $target_util / $die_height / 1.728) * 1.728}]
set utilization [expr {$total_area / ($die_width * $die_height)}]
set center      [expr {$die_width - 2 * ($edge_gap + $port_width)}]

puts [format "Outline: partitions 4 x %.0f um2, top cells %.0f um2, SRAMs %.0f um2" \
  $port_area $cell_area $macro_area]
puts [format "Outline: die %.3f x %.3f um, center %.1f um wide, %.1f%%" \
  $die_width $die_height $center [expr {100 * $utilization}]]
if {$needed_die > $die_width + 0.001} {
  error [format "felis_rtr needs a die %.3f um long at %.0f%% utilization, beyond the frozen %.3f um" \
    $needed_die [expr {100 * $target_util}] $die_width]
}

# The rows run the full height, since the partitions stand on the north and
# south edges and must lie inside the core.
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x 0 [expr {$die_width - $margin_x}] $die_height] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

file mkdir $build/reports
set report [open $build/reports/outline.txt w]
puts $report "die_width  $die_width"
puts $report "die_height $die_height"
puts $report "center     $center"
close $report

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The west pair is placed R0 and the east pair MY, so that each partition
# has its links on its outer edge and faces the center with its inner edge.
set west_x  $edge_gap
set east_x  [expr {$die_width - $edge_gap - $port_width}]
set north_y [expr {$port_height + $channel}]
foreach {name x y orient} [list \
    u_port_xm $west_x $north_y R0 \
    u_port_ym $west_x 0.0      R0 \
    u_port_xp $east_x $north_y MY \
    u_port_yp $east_x 0.0      MY] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The injection queue stands at the north edge of the center, next to the
# local port's pins, in two back-to-back pairs with their pin edges toward
# the logic between and beside them.
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "rtr_port"} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
  error "expected 4 SRAMs in the injection queue, found [llength $srams]"
}

set sram_master [$db findMaster fakeregfile_64x64]
set sram_width  [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set pair_gap    [expr {max(8.0, ($center - 4 * $sram_width - 12.0) / 3.0)}]
set x [expr {$west_x + $port_width + ($center - 4 * $sram_width - $pair_gap) / 2.0}]
set y [expr {$die_height - $row_height - $sram_height}]
foreach {west east} $srams {
  place_macro -macro_name $west -location [list $x $y] -orientation R0
  place_macro -macro_name $east -location [list [expr {$x + $sram_width}] $y] -orientation MY
  set x [expr {$x + 2 * $sram_width + $pair_gap}]
}

# Halos: the SRAMs keep their pin edges clear as in the partition, rows
# stop short of the partitions and none is left in the channels, which
# carry only wires. The rows at the die edge are 3.7 um long.
cut_rows -halo_width_x 2.16 -halo_width_y 2.16 -row_min_width 3.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Links leave beside their partition's outer edge, each die pin in front
# of the partition pin it serves, the local port at the north center, and
# the AHB-Lite port with both clocks at the south center. The core reset,
# scan_en and the top's own chains sit at the mouth of the west channel,
# each partition's chains in front of its own scan pins. The committed
# table holds every pin's place.
source flow/pin_table.tcl
place_pin_table flow/felis_rtr/pins.csv

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db  $build/1_floorplan.odb
write_def $build/1_floorplan.def
