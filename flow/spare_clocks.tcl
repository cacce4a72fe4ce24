# ============================================================================
# spare_clocks.tcl
# Spare flops onto the nearest leaf of their tree
# ============================================================================

# The tree builder takes a spare flop as a sink like any other, and near the
# SRAMs it built leaves that clock nothing but spare flops. The spare flops
# therefore leave their root net before the tree is built and join the
# ungated leaf of the nearest register of the same clock afterwards, so that a later change
# that takes one finds its clock branch in place and no branch serves spares
# alone. Spares are dont_touch, which is lifted for each connection only.

proc spare_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_g*_dff [$inst getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc detach_spare_flops {} {
  set roots {}
  foreach inst [spare_flops] {
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "spare flop [$inst getName] has no clock"
    }
    dict set roots [$inst getName] [$net getName]
    $inst setDoNotTouch 0
    $iterm disconnect
    $inst setDoNotTouch 1
  }
  puts "Spare flops off their clock for the tree: [dict size $roots]"
  return $roots
}

# The root port of a leaf net through clock buffers and inverters alone, or
# an empty string where the way up passes a clock gate or anything else
proc leaf_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return ""
    }
    set net $input
  }
  return ""
}

proc attach_spare_flops {roots} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # Registers and clock gates on ungated leaves, with the leaf and its root
  set sinks {}
  foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} continue
    set registers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
        lappend registers $inst
      }
    }
    if {![llength $registers]} continue
    set root [leaf_root $net]
    if {$root eq ""} continue
    foreach inst $registers {
      lassign [$inst getLocation] x y
      lappend sinks [list $net $root $x $y]
    }
  }

  # Each spare flop joins the leaf of the nearest such sink, whose wire
  # already reaches that far, so the leaf grows by a short stub only
  set longest 0.0
  foreach inst [spare_flops] {
    set root [dict get $roots [$inst getName]]
    lassign [$inst getLocation] fx fy
    set best ""
    foreach sink $sinks {
      lassign $sink net sink_root x y
      if {$sink_root ne $root} continue
      set distance [expr {abs($x - $fx) + abs($y - $fy)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $net $distance]
      }
    }
    if {$best eq ""} {
      error "no ungated leaf of $root for spare flop [$inst getName]"
    }
    $inst setDoNotTouch 0
    [$inst findITerm CLK] connect [lindex $best 0]
    $inst setDoNotTouch 1
    set longest [expr {max($longest, double([lindex $best 1]) / $dbu)}]
  }
  puts [format "Spare flops on the leaf of the nearest register or clock gate: %d, farthest %.1f um from it" \
    [dict size $roots] $longest]
}
