# ============================================================================
# floorplan.tcl
# Network port partition outline, SRAMs and pins
# ============================================================================

set build $::env(BUILD_DIR)

source flow/lefs.tcl
source flow/libraries.tcl
read_verilog $build/synth/synth.v
link_design rtr_port
read_sdc constraints/rtr_port_func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline is frozen with the RTL (plan, section 14): a strip as high as
# half the top level less its channel, and as long as 55% utilization
# needed at the freeze. The netlist is measured against it, flops at the
# size of their scan twin, which the swap after this step puts in.
set die_width   171.072
set die_height  48.0
set target_util 0.55
set margin_x    1.08
set row_height  0.27
set site_width  0.054

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(S?L)$} $name -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Rows start two rows above the die's edge, on the row grid
set margin_y    [expr {2 * $row_height}]
set rows        [expr {int(($die_height - 2 * $margin_y) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set core_width  [expr {floor(($die_width - 2 * $margin_x) / $site_width) * $site_width}]

# Whole multiples of 1.728 um keep the mirrored copies on the top's tracks
set needed_core [expr {($cell_area + $macro_area) / $target_util / $core_height}]
set needed_die  [expr {ceil(($needed_core + 2 * $margin_x) / 1.728) * 1.728}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "Outline: cells %.0f um2, SRAMs %.0f um2, die %.3f x %.3f um, core %.3f x %.3f um, %.1f%%" \
  $cell_area $macro_area $die_width $die_height $core_width $core_height [expr {100 * $utilization}]]
if {$needed_die > $die_width + 0.001} {
  error [format "rtr_port needs a die %.3f um long at %.0f%% utilization, beyond the frozen %.3f um" \
    $needed_die [expr {100 * $target_util}] $die_width]
}

# The top level checks its strip against these figures
file mkdir $build/reports
set figures [open $build/reports/outline.txt w]
puts $figures "cell_area  $cell_area"
puts $figures "macro_area $macro_area"
puts $figures "die_width  $die_width"
puts $figures "die_height $die_height"
close $figures

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The four slices stand on the south edge in two back-to-back pairs. Each
# pair is one R0 SRAM, pins west toward the route unit, and one MY SRAM,
# pins east toward the prefetch. The gap between the pairs holds the logic
# that the two inner pin edges share.
set pair_start 0.35
set pair_gap   20.0

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
  error "expected 4 SRAMs in rtr_port, found [llength $srams]"
}

set sram_master [[ord::get_db] findMaster fakeregfile_64x64]
set sram_width  [expr {double([$sram_master getWidth]) / $dbu}]
set x [expr {$margin_x + $pair_start * $core_width}]
set y $margin_y
foreach {west east} $srams {
  place_macro -macro_name $west -location [list $x $y] -orientation R0
  place_macro -macro_name $east -location [list [expr {$x + $sram_width}] $y] -orientation MY
  set x [expr {$x + 2 * $sram_width + $pair_gap}]
}

# Halos: rows stay clear of the pin edges, so that every pin keeps its
# access and the hold buffers on the SRAM inputs have room beside them.
# The 20 um gap keeps its row pieces long enough for their own taps.
set halo_x 2.16
set halo_y 1.08
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 2.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# In R0 the outer edge is west: the link and the scan chains. Everything
# that faces the top level leaves from the inner, east edge, with the clock
# in its middle, where the partition's tree starts. The committed table
# holds every pin's place.
source flow/pin_table.tcl
place_pin_table flow/rtr_port/pins.csv

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db  $build/1_floorplan.odb
write_def $build/1_floorplan.def
