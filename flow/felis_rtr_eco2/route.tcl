# ============================================================================
# route.tcl
# ECO 2 branches routed on M2 to M4, all else held
# ============================================================================

set build $::env(BUILD_DIR)

source flow/lefs.tcl
read_def $build/eco_cut.def
source $build/eco_nets.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Held wiring
# ----------------------------------------------------------------------------

# The router would move a neighbour's wires or a clock trunk, and would
# route an existing net again from scratch. Every wire and via that stays
# becomes a special wire of its own net, which the router takes as fixed.
# An existing net that gains a branch keeps its wiring that way and shows
# the router only its driver and its new pins.
set route_nets [concat $eco_new_nets [dict keys $eco_branches]]
set shape [odb::dbShape]
set shapes 0

proc hold_wiring {net} {
  global shape shapes
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::dbWireShapeItr]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via ne "NULL"} {
        set box [$via getBBox]
      } else {
        set via [$shape getVia]
        set box [$via getBBox]
      }
      set x [expr {[$shape xMin] - [$box xMin]}]
      set y [expr {[$shape yMin] - [$box yMin]}]
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
}

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[lsearch -exact $route_nets $name] >= 0} continue
  hold_wiring $net
  $net setSpecial
  incr held
}

set branch_pins 0
dict for {name pins} $eco_branches {
  set net [$block findNet $name]
  hold_wiring $net
  foreach iterm [$net getITerms] {
    set key [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    if {[lsearch -exact $pins $key] < 0} {
      $iterm disconnect
    } else {
      incr branch_pins
    }
  }
}
puts "ECO held: $held nets, $shapes shapes; [llength $eco_new_nets] new nets, [dict size $eco_branches] branches of $branch_pins pins"

# ----------------------------------------------------------------------------
# Routing on M2 to M4
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -verbose 1 \
  -output_drc $build/reports/eco_route_drc.rpt

write_def $build/eco_routed.def
