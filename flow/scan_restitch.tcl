# ============================================================================
# scan_restitch.tcl
# Scan chains stitched again along the clock tree's leaves
# ============================================================================

# Runs in the tree stage's session on the built and timed tree, before
# repair, which must see the new order.

source flow/scan_chains.tcl
source flow/$::env(LEVEL)/scan.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Each picosecond by which a hop's capturing clock can arrive after its
# launching clock is priced as this much wire (um), so that of two leaf
# orders about equally long the one that runs from the later leaf to the
# earlier one is taken. The arrivals are those that hold sees at the fast
# corner: the capture's late one against the launch's early one, less the
# pessimism of the tree that both share.
set arrival_price 0.2

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# The cell that drives a tree cell's clock input, or "" at the clock port
proc clock_parent {inst} {
  set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return ""
  }
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The tree above a leaf: each cell from the leaf up with the early and late
# arrival at its output
proc leaf_ancestry {leaf} {
  global windows
  set ancestry {}
  for {set inst $leaf} {$inst ne ""} {set inst [clock_parent $inst]} {
    if {![dict exists $windows $inst]} {
      set output [cell_output $inst]
      dict set windows $inst [clock_window [get_pins "[$inst getName]/[[$output getMTerm] getName]"] fast]
    }
    lappend ancestry $inst
  }
  return $ancestry
}

# How much later the capturing leaf's clock can arrive than the launching
# leaf's at the fast corner, after the common tree's pessimism is taken back
proc hold_risk {launch capture} {
  global ancestry_of window_of windows
  set common [dict create]
  foreach inst [dict get $ancestry_of $launch] {
    dict set common $inst 1
  }
  set credit 0.0
  foreach inst [dict get $ancestry_of $capture] {
    if {[dict exists $common $inst]} {
      lassign [dict get $windows $inst] early late
      set credit [expr {$late - $early}]
      break
    }
  }
  expr {[lindex [dict get $window_of $capture] 1] - [lindex [dict get $window_of $launch] 0] - $credit}
}

# Order of the nodes 1 .. n-2 of an open path whose first and last nodes
# stay, by segment reversal until no reversal gains. Costs are directed,
# costs(a)(b) for the hop from a to b; the running sums of the route's hops
# forward and backward price a reversed segment at once.
proc shorten_path {costs} {
  set count [llength $costs]
  set route {}
  for {set k 0} {$k < $count} {incr k} {
    lappend route $k
  }
  set last [expr {$count - 2}]
  set improved 1
  while {$improved} {
    set improved 0
    set forward  {0.0}
    set backward {0.0}
    for {set k 0} {$k < $count - 1} {incr k} {
      set a [lindex $route $k]
      set b [lindex $route [expr {$k + 1}]]
      lappend forward  [expr {[lindex $forward end] + [lindex $costs $a $b]}]
      lappend backward [expr {[lindex $backward end] + [lindex $costs $b $a]}]
    }
    for {set i 1} {$i < $last && !$improved} {incr i} {
      set before [lindex $route [expr {$i - 1}]]
      set first  [lindex $route $i]
      for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
        set end   [lindex $route $j]
        set after [lindex $route [expr {$j + 1}]]
        set now [expr {[lindex $costs $before $first] + [lindex $forward $j] - [lindex $forward $i] \
                       + [lindex $costs $end $after]}]
        set reversed [expr {[lindex $costs $before $end] + [lindex $backward $j] - [lindex $backward $i] \
                            + [lindex $costs $first $after]}]
        if {$now - $reversed > 1e-6} {
          set route [concat [lrange $route 0 [expr {$i - 1}]] \
                            [lreverse [lrange $route $i $j]] \
                            [lrange $route [expr {$j + 1}] end]]
          set improved 1
          break
        }
      }
    }
  }
  lrange $route 1 end-1
}

# Wire between points, in um
proc wire_costs {points} {
  set costs {}
  foreach from $points {
    set row {}
    foreach to $points {
      lappend row [manhattan $from $to]
    }
    lappend costs $row
  }
  return $costs
}

# Nearest neighbour from a start point, as the first order of the flops of
# one leaf
proc nearest_order {start entries} {
  set order {}
  set here $start
  while {[llength $entries] > 0} {
    set best 0
    set best_distance ""
    for {set k 0} {$k < [llength $entries]} {incr k} {
      set distance [manhattan $here [lrange [lindex $entries $k] 1 2]]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $k
        set best_distance $distance
      }
    }
    set entry [lindex $entries $best]
    lappend order $entry
    set here [lrange $entry 1 2]
    set entries [lreplace $entries $best $best]
  }
  return $order
}

# Flops of one leaf from the point where the chain enters toward the point
# where it leaves
proc order_leaf {entries entry exit} {
  set entries [nearest_order $entry $entries]
  set points [list $entry]
  foreach item $entries {
    lappend points [lrange $item 1 2]
  }
  lappend points $exit
  set order {}
  foreach k [shorten_path [wire_costs $points]] {
    lappend order [lindex $entries [expr {$k - 1}]]
  }
  return $order
}

# Figures of one chain from its scan_in to its scan_out pin: flops,
# leaves, hops between leaves, those whose capturing leaf arrives later on
# the mean, the sum of the hops' hold risk in ps, and the pin-to-pin wire
# in um
proc chain_figures {index flops} {
  global block dbu leaf_of window_of
  set leaves [dict create]
  set hops 0
  set later 0
  set risk 0.0
  set length 0
  set here [object_center [$block findBTerm "scan_in\[$index\]"]]
  set previous ""
  foreach flop $flops {
    set point [object_center $flop]
    set length [expr {$length + [manhattan $here $point]}]
    set here $point
    set leaf [dict get $leaf_of $flop]
    dict set leaves $leaf 1
    if {$previous ne "" && $leaf ne $previous} {
      incr hops
      if {[tcl::mathop::+ {*}[dict get $window_of $leaf]] > [tcl::mathop::+ {*}[dict get $window_of $previous]]} {
        incr later
      }
      set risk [expr {$risk + max(0.0, [hold_risk $previous $leaf])}]
    }
    set previous $leaf
  }
  set length [expr {$length + [manhattan $here [object_center [$block findBTerm "scan_out\[$index\]"]]]}]
  list [llength $flops] [dict size $leaves] $hops $later [format %.0f $risk] [format %.1f [expr {double($length) / $dbu}]]
}

# A port buffer at the tail is kept from repair, and is freed only while
# its input moves to the new last flop
proc tail_kept {tail} {
  expr {![string match {*dbBTerm*} $tail] && [[$tail getInst] isDoNotTouch]}
}

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

set report [open $build/reports/scan_restitch.txt w]
puts $report [format "%-6s %-11s %-9s %6s %6s %6s %6s %8s %9s" chain clock order flops leaves hops later risk_ps wire_um]

set restitched 0
foreach chain_set $scan_chains {
  lassign $chain_set clock first count

  set chains {}
  set flops {}
  for {set k 0} {$k < $count} {incr k} {
    set chain [scan_chain $block [expr {$first + $k}]]
    lappend chains $chain
    set flops [concat $flops [dict get $chain flops]]
  }
  set total [llength $flops]

  # Leaves, their clock at the fast corner, which sets hold, and the tree
  # above each
  set leaf_of     [dict create]
  set window_of   [dict create]
  set ancestry_of [dict create]
  set windows     [dict create]
  set members     [dict create]
  foreach flop $flops {
    set leaf [clock_leaf $flop]
    if {$leaf eq ""} {
      error "[$flop getName] has no clock driver"
    }
    dict set leaf_of $flop $leaf
    lassign [object_center $flop] x y
    dict lappend members $leaf [list $flop [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    if {![dict exists $window_of $leaf]} {
      dict set window_of $leaf [clock_window [get_pins "[$flop getName]/CLK"] fast]
      dict set ancestry_of $leaf [leaf_ancestry $leaf]
    }
  }

  for {set k 0} {$k < $count} {incr k} {
    set index [expr {$first + $k}]
    set figures [chain_figures $index [dict get [lindex $chains $k] flops]]
    puts $report [format "%-6d %-11s %-9s %6d %6d %6d %6d %8s %9s" $index $clock placement {*}$figures]
  }

  # --------------------------------------------------------------------------
  # Leaves cut into bands
  # --------------------------------------------------------------------------

  # The leaves are taken in order of height and cut into one band a chain,
  # each band exactly as long as the chain was, so that the lengths stay
  # balanced. A leaf on a cut is shared by two bands.
  set leaves {}
  dict for {leaf entries} $members {
    set sum_y 0.0
    foreach entry $entries {
      set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    lappend leaves [list $leaf [expr {$sum_y / [llength $entries]}]]
  }
  set leaves [lsort -real -index 1 $leaves]

  set bands {}
  set band {}
  set room [expr {$total / $count}]
  foreach item $leaves {
    set leaf [lindex $item 0]
    set entries [lsort -real -index 2 [dict get $members $leaf]]
    while {[llength $entries] > 0} {
      if {[llength $entries] <= $room} {
        lappend band [list $leaf $entries]
        set room [expr {$room - [llength $entries]}]
        set entries {}
      } else {
        lappend band [list $leaf [lrange $entries 0 [expr {$room - 1}]]]
        set entries [lrange $entries $room end]
        set room 0
      }
      if {$room == 0 && [llength $bands] < $count - 1} {
        lappend bands $band
        set band {}
        set next [expr {[llength $bands] + 1}]
        set room [expr {$next * $total / $count - [llength $bands] * $total / $count}]
      }
    }
  }
  lappend bands $band

  # --------------------------------------------------------------------------
  # Order and stitch
  # --------------------------------------------------------------------------

  set orders {}
  for {set k 0} {$k < $count} {incr k} {
    set chain [lindex $chains $k]
    set index [expr {$first + $k}]
    set start [object_center [$block findBTerm "scan_in\[$index\]"]]
    set end   [object_center [$block findBTerm "scan_out\[$index\]"]]
    set start_um [list [expr {double([lindex $start 0]) / $dbu}] [expr {double([lindex $start 1]) / $dbu}]]
    set end_um   [list [expr {double([lindex $end 0]) / $dbu}] [expr {double([lindex $end 1]) / $dbu}]]

    # Leaves first out along the lower half of the band and back along the
    # upper half, then shortened
    set pieces [lindex $bands $k]
    set centers {}
    foreach piece $pieces {
      lassign $piece leaf entries
      set sum_x 0.0
      set sum_y 0.0
      foreach entry $entries {
        set sum_x [expr {$sum_x + [lindex $entry 1]}]
        set sum_y [expr {$sum_y + [lindex $entry 2]}]
      }
      lappend centers [list $piece [expr {$sum_x / [llength $entries]}] [expr {$sum_y / [llength $entries]}]]
    }
    set centers [lsort -real -index 2 $centers]
    set half [expr {[llength $centers] / 2}]
    set centers [concat [lsort -real -increasing -index 1 [lrange $centers 0 [expr {$half - 1}]]] \
                        [lsort -real -decreasing -index 1 [lrange $centers $half end]]]

    set points [list $start_um]
    set nodes  [list ""]
    foreach center $centers {
      lappend points [lrange $center 1 2]
      lappend nodes [lindex $center 0 0]
    }
    lappend points $end_um
    lappend nodes ""
    set costs [wire_costs $points]
    for {set a 1} {$a < [llength $nodes] - 1} {incr a} {
      for {set b 1} {$b < [llength $nodes] - 1} {incr b} {
        if {$a == $b} continue
        set risk [hold_risk [lindex $nodes $a] [lindex $nodes $b]]
        if {$risk > 0} {
          lset costs $a $b [expr {[lindex $costs $a $b] + $arrival_price * $risk}]
        }
      }
    }
    set route [shorten_path $costs]

    # Flops of each leaf from the chain's entry toward the next leaf
    set order {}
    set here $start_um
    for {set position 0} {$position < [llength $route]} {incr position} {
      set center [lindex $centers [expr {[lindex $route $position] - 1}]]
      set exit $end_um
      if {$position + 1 < [llength $route]} {
        set exit [lrange [lindex $centers [expr {[lindex $route [expr {$position + 1}]] - 1}]] 1 2]
      }
      foreach entry [order_leaf [lindex $center 0 1] $here $exit] {
        lappend order [lindex $entry 0]
        set here [lrange $entry 1 2]
      }
    }
    if {[llength $order] != [llength [dict get $chain flops]]} {
      error "chain [expr {$first + $k}] would hold [llength $order] flops, not [llength [dict get $chain flops]]"
    }
    lappend orders $order
  }

  # Every SI and tail is taken off before any is joined again, and the
  # buffers that then drive nothing (hold cells of an earlier repair) go
  set loose {}
  set freed {}
  foreach chain $chains {
    foreach flop [dict get $chain flops] {
      set si [$flop findITerm SI]
      lappend loose [$si getNet]
      $si disconnect
    }
    set tail [dict get $chain tail]
    lappend loose [$tail getNet]
    if {[tail_kept $tail]} {
      [$tail getInst] setDoNotTouch 0
      lappend freed [$tail getInst]
    }
    $tail disconnect
  }

  for {set k 0} {$k < $count} {incr k} {
    set chain [lindex $chains $k]
    set net [dict get $chain head]
    foreach flop [lindex $orders $k] {
      [$flop findITerm SI] connect $net
      set qn [$flop findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        $qn connect $net
      }
    }
    [dict get $chain tail] connect $net
    incr restitched

    set index [expr {$first + $k}]
    set figures [chain_figures $index [lindex $orders $k]]
    puts $report [format "%-6d %-11s %-9s %6d %6d %6d %6d %8s %9s" $index $clock leaves {*}$figures]
    puts "Restitched chain $index: [lindex $figures 0] flops on [lindex $figures 1] leaves,\
          [lindex $figures 2] hops between leaves ([lindex $figures 3] to a later leaf, hold risk\
          [lindex $figures 4] ps), [lindex $figures 5] um"
  }

  foreach inst $freed {
    $inst setDoNotTouch 1
  }

  set removed 0
  set seen [dict create]
  while {[llength $loose] > 0} {
    set loose [lassign $loose net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    if {[llength [$net getBTerms]] > 0} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || [$driver isDoNotTouch] || ![scan_passes $driver]} continue
    set input [cell_input $driver]
    if {$input ne ""} {
      lappend loose [$input getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
  if {$removed > 0} {
    puts "Restitch: $removed buffers that drove nothing removed"
  }
}

close $report
puts "Restitch: $restitched chains stitched along the clock leaves"
