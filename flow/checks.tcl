# ============================================================================
# checks.tcl
# Gate on the placed design: constraints, macros, supplies
# ============================================================================

# Fails on an unconstrained endpoint, an illegal macro or an unconnected
# supply. tools.mk adds the search of this log for unmatched names.

set build $::env(BUILD_DIR)
set level $::env(LEVEL)
set mode  $::env(CHECK_MODE)
file mkdir $build/reports

source flow/libraries.tcl
source flow/spare_names.tcl
read_db $build/5_stitch.odb
read_sdc constraints/${level}_${mode}.sdc
source $platform/setRC.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set faults {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

check_setup -verbose > $build/reports/check_setup_$mode.txt
set report [open $build/reports/check_setup_$mode.txt]
set text [read $report]
close $report

# A spare flop's D is tied, so the timer holds it constant and lists no
# endpoint for it. A spare endpoint that is listed anyway is counted apart,
# because the floorplan check fails an untied spare.
set spare_open 0
set other_open 0
foreach name [unconstrained_endpoints $text] {
  if {[spare_flop_pin $name]} {
    incr spare_open
  } else {
    incr other_open
  }
}
if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> count] && $count != $spare_open + $other_open} {
  lappend faults "$count unconstrained endpoints in $mode, [expr {$spare_open + $other_open}] of them listed"
} elseif {$other_open} {
  lappend faults "$other_open unconstrained endpoints in $mode"
}
puts "checks: unconstrained endpoints in $mode: $other_open, spare flops apart: $spare_open"
if {[regexp {There (?:is|are) (\d+) input port[s]? missing set_input_delay} $text -> count]} {
  lappend faults "$count inputs without a delay in $mode"
}
if {[regexp {There (?:is|are) (\d+) output port[s]? missing set_output_delay} $text -> count]} {
  lappend faults "$count outputs without a delay in $mode"
}
if {[regexp {There (?:is|are) (\d+) unclocked register} $text -> count]} {
  lappend faults "$count unclocked registers in $mode"
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

set spare_count 0
set spare_flops 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![is_spare $name]} continue
  if {[catch {spare_kind $name [[$inst getMaster] getName]} kind]} {
    lappend faults $kind
    continue
  }
  incr spare_count
  if {$kind eq "dff"} {
    incr spare_flops
  }
}
puts "checks: spare cells: $spare_count, of them $spare_flops flops"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set die   [$block getDieArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "macro $name lies outside the die"
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach {other other_area} $boxes {
    lassign $other_area x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend faults "macros $name and $other overlap"
    }
  }
  lappend boxes $name $area
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 10} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$open_pins > 10} {
  lappend faults "$open_pins supply pins are unconnected in all"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $build/reports/grid_$net.rpt} message]} {
    lappend faults "supply $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

if {[catch {check_placement -verbose -report_file_name $build/reports/check_placement.rpt} message]} {
  lappend faults "placement: $message"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $faults]} {
  foreach fault $faults {
    puts "CHECK FAIL: $fault"
  }
  error "[llength $faults] checks of $level ($mode) failed"
}
puts "CHECK PASS: $level ($mode), constraints, macros, supplies and placement"
