# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by placement, by odb
# ============================================================================

# Each chain of the level's scan_chains takes an equal share of the scan
# flops on its clock. The flops are cut into horizontal bands, one a chain;
# a chain runs east through the lower half of its band and back west
# through the upper half, so that both of its ends lie on the west side.
# SDFH has only QN, so each stage inverts; the shift test counts on that.

set build $::env(BUILD_DIR)

source flow/libraries.tcl
source flow/$::env(LEVEL)/scan.tcl
read_db $build/4_place.odb

set block [ord::get_db_block]

# The port or net at the root of a clock pin, through buffers and gates
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

set flops_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  dict lappend flops_of $root [list $inst $x $y]
}
dict for {root flops} $flops_of {
  puts "Scan flops on [expr {$root eq "" ? "no clock" : $root}]: [llength $flops]"
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set removed 0
foreach chain_set $scan_chains {
  lassign $chain_set clock first count
  if {![dict exists $flops_of $clock]} {
    error "no scan flop on $clock"
  }
  set flops [lsort -integer -index 2 [dict get $flops_of $clock]]
  set total [llength $flops]

  for {set k 0} {$k < $count} {incr k} {
    set band [lrange $flops [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    set half [expr {[llength $band] / 2}]
    set order [concat \
      [lsort -integer -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 1 [lrange $band $half end]]]

    set index [expr {$first + $k}]
    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "no scan port for chain $index"
    }

    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $net
    }
    foreach entry $order {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $net
      set qn [$inst findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $qn connect $net
      }
    }

    # The RTL ties scan_out low; that tie and its buffers go
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set sinks 0
      set driver ""
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr sinks
        }
      }
      if {$sinks > 0 || $driver eq ""} break
      set upstream "NULL"
      set input [$driver findITerm A]
      if {$input ne "NULL"} {
        set upstream [$input getNet]
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
      incr removed
      set old $upstream
    }

    puts "Chain $index: [llength $order] flops on $clock"
  }
}
puts "Scan stitch: $removed tie cells and buffers removed"

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db  $build/5_stitch.odb
write_def $build/5_stitch.def
write_verilog -remove_cells {TAPCELL*} $build/5_stitch.v
