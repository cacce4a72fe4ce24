# ============================================================================
# spares.tcl
# Spare cell groups on a grid, tied and fixed
# ============================================================================

# Sourced by the level's placement step after the scan swap and before
# global placement, so that the swap never sees a spare flop and the placer
# works around the groups.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------

# Kind, cell and the tie of its inputs, in their order along the row. The
# inputs are shared between the two ties so that neither drives more than
# 14 pins.
set spare_kinds {
  tielo TIELOx1  -
  tiehi TIEHIx1  -
  inv0  INVx2    low
  inv1  INVx2    low
  nand0 NAND2xp5 high
  nand1 NAND2xp5 high
  nor0  NOR2xp33 low
  nor1  NOR2xp33 low
  aoi22 AOI22xp5 high
  oai22 OAI22xp5 low
  xor2  XOR2xp5  low
  buf   BUFx4f   low
  dff   DFFHQNx1 low
}

# The spares take the threshold of most of the level's cells (LVT)
set vt_count [dict create L 0 SL 0]
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(S?L)$} [[$inst getMaster] getName] -> vt]} {
    dict incr vt_count $vt
  }
}
set spare_vt [expr {[dict get $vt_count L] >= [dict get $vt_count SL] ? "L" : "SL"}]

set spare_master [dict create]
foreach {kind cell tie} $spare_kinds {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$spare_vt]
  if {$master eq "NULL"} {
    error "no master ${cell}_ASAP7_75t_$spare_vt for spare $kind"
  }
  dict set spare_master $kind $master
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# Grid points in um as {x y flop}, from the level's plain rows or, at the
# top, from the center between the partitions and the edge gaps beside them
proc grid_points {x0 y0 x1 y1 columns rows} {
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
                           [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}] 1]
    }
  }
  return $points
}

set core_um [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}]
lassign $core_um core_x0 core_y0 core_x1 core_y1

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rtr_port"} {
    lappend partitions $inst
  }
}

if {[llength $partitions] == 0} {
  set points [grid_points $core_x0 $core_y0 $core_x1 $core_y1 9 3]
} else {
  set center_x0 $core_x0
  set center_x1 $core_x1
  foreach inst $partitions {
    set box [$inst getBBox]
    if {[$box xMin] - [$core xMin] < [$core xMax] - [$box xMax]} {
      set center_x0 [expr {max($center_x0, double([$box xMax]) / $dbu)}]
    } else {
      set center_x1 [expr {min($center_x1, double([$box xMin]) / $dbu)}]
    }
  }
  puts [format "Spare center: x %.3f to %.3f um" $center_x0 $center_x1]
  set points [grid_points $center_x0 $core_y0 $center_x1 $core_y1 4 6]

  # Two groups a gap, 12 and 36 um from its south end and without a flop,
  # because a clock branch into a gap would cross the channel unbuffered
  foreach inst $partitions {
    set box [$inst getBBox]
    if {[$box xMin] - [$core xMin] < [$core xMax] - [$box xMax]} {
      set gap_x [expr {($core_x0 + double([$box xMin]) / $dbu) / 2}]
    } else {
      set gap_x [expr {(double([$box xMax]) / $dbu + $core_x1) / 2}]
    }
    foreach offset {12.0 36.0} {
      lappend points [list $gap_x [expr {double([$box yMin]) / $dbu + $offset}] 0]
    }
  }
}

# Groups are numbered from the south-west, row by row of their grid points
set points [lsort -real -index 0 $points]
set points [lsort -real -index 1 $points]

# ----------------------------------------------------------------------------
# Free row stretches
# ----------------------------------------------------------------------------

# Each row with the stretches that placed cells (taps, macros, partitions)
# and hard blockages already take. The rows are cut around the SRAMs and
# their keep-outs, and around the partitions, at the floorplan.
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_list [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set taken [dict create]
proc take {index x0 x1} {
  global taken
  dict lappend taken $index [list $x0 $x1]
}

set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set index 0
foreach entry $row_list {
  lassign $entry row rx0 ry0 rx1 ry1
  foreach box $obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$by0 < $ry1 && $by1 > $ry0 && $bx0 < $rx1 && $bx1 > $rx0} {
      take $index $bx0 $bx1
    }
  }
  incr index
}

# Lowest site-aligned x of the row within [x0, x1 - width] nearest to the
# wanted x, or "" where the stretch is too short
proc fit_in {rx0 site x0 x1 width wanted} {
  set low  [expr {$rx0 + (($x0 - $rx0 + $site - 1) / $site) * $site}]
  set high [expr {$rx0 + (($x1 - $width - $rx0) / $site) * $site}]
  if {$high < $low} {
    return ""
  }
  set x [expr {$rx0 + round(double($wanted - $rx0) / $site) * $site}]
  expr {max($low, min($high, $x))}
}

# Best place of a group of the given width about a grid point (dbu), as
# {row index, x, distance}
proc nearest_place {cx cy width} {
  global row_list taken
  set best {}
  set index 0
  foreach entry $row_list {
    lassign $entry row rx0 ry0 rx1 ry1
    set dy [expr {abs(($ry0 + $ry1) / 2 - $cy)}]
    if {$best ne {} && $dy >= [lindex $best 2]} {
      incr index
      continue
    }
    set site [$row getSpacing]
    set busy {}
    if {[dict exists $taken $index]} {
      set busy [lsort -integer -index 0 [dict get $taken $index]]
    }
    set from $rx0
    foreach stretch [concat $busy [list [list $rx1 $rx1]]] {
      lassign $stretch b0 b1
      if {$b0 > $from} {
        set x [fit_in $rx0 $site $from [expr {min($b0, $rx1)}] $width [expr {$cx - $width / 2}]]
        if {$x ne ""} {
          set distance [expr {abs($x + $width / 2 - $cx) + $dy}]
          if {$best eq {} || $distance < [lindex $best 2]} {
            set best [list $index $x $distance]
          }
        }
      }
      set from [expr {max($from, $b1)}]
    }
    incr index
  }
  return $best
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set clock_net [[$block findBTerm clk_core] getNet]
if {$clock_net eq "NULL"} {
  error "no net on clk_core for the spare flops"
}

# The table names orientations as DEF does, as the pin tables do
set def_orient {R0 N MX FS MY FN R180 S}
set table [list "instance,master,x,y,orient"]
set spare_cells 0
set spare_flops 0
set spare_area  0.0
set moved 0
set group 0
foreach point $points {
  lassign $point gx gy with_flop
  set name [format "spare_g%02d" $group]

  set kinds {}
  set width 0
  foreach {kind cell tie} $spare_kinds {
    if {$kind eq "dff" && !$with_flop} continue
    lappend kinds $kind $tie
    incr width [[dict get $spare_master $kind] getWidth]
  }

  set cx [expr {round($gx * $dbu)}]
  set cy [expr {round($gy * $dbu)}]
  set place [nearest_place $cx $cy $width]
  if {$place eq {}} {
    error "spare group $name finds no free row stretch of [expr {double($width) / $dbu}] um"
  }
  lassign $place index x distance
  lassign [lindex $row_list $index] row rx0 ry0 rx1 ry1
  take $index $x [expr {$x + $width}]
  if {$distance > 2 * $dbu} {
    incr moved
    puts [format "Spare group %s moved %.2f um from its grid point (%.2f, %.2f) to row %s" \
      $name [expr {double($distance) / $dbu}] $gx $gy [$row getName]]
  }

  set low  [odb::dbNet_create $block ${name}_low]
  set high [odb::dbNet_create $block ${name}_high]
  foreach net [list $low $high] {
    $net setSigType SIGNAL
  }

  foreach {kind tie} $kinds {
    set master [dict get $spare_master $kind]
    set inst [odb::dbInst_create $block $master ${name}_$kind]
    if {$inst eq "NULL"} {
      error "cannot create ${name}_$kind"
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set pin [$mterm getName]
      if {$kind eq "tielo" && [$mterm getIoType] eq "OUTPUT"} {
        [$inst findITerm $pin] connect $low
      } elseif {$kind eq "tiehi" && [$mterm getIoType] eq "OUTPUT"} {
        [$inst findITerm $pin] connect $high
      } elseif {$kind eq "dff" && $pin eq "CLK"} {
        [$inst findITerm $pin] connect $clock_net
      } elseif {[$mterm getIoType] eq "INPUT"} {
        [$inst findITerm $pin] connect [expr {$tie eq "high" ? $high : $low}]
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $ry0
    $inst setPlacementStatus FIRM
    lappend table [format "%s,%s,%.3f,%.3f,%s" [$inst getName] [$master getName] \
      [expr {double($x) / $dbu}] [expr {double($ry0) / $dbu}] [dict get $def_orient [$row getOrient]]]
    set x [expr {$x + [$master getWidth]}]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr spare_cells
    if {$kind eq "dff"} {
      incr spare_flops
    }
  }
  incr group
}
global_connect

# Repair must neither size nor buffer a spare
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_g* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

file mkdir $::env(BUILD_DIR)/reports
set file [open $::env(BUILD_DIR)/reports/spares.csv w]
puts $file [join $table \n]
close $file

puts [format "Spares: %d groups, %d cells, %d flops, %.2f um2, %d groups moved off the grid" \
  $group $spare_cells $spare_flops $spare_area $moved]
