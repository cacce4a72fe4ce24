# ============================================================================
# scan_hops.tcl
# Shift hold, wire and hold cells of the routed chains
# ============================================================================

set build   $::env(BUILD_DIR)
set reports [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$build/reports"}]
set level   $::env(LEVEL)
file mkdir $reports

if {$level eq "felis_rtr"} {
  source flow/felis_rtr/corners.tcl
} else {
  source flow/corners.tcl
}
source flow/scan_chains.tcl
source flow/$level/scan.tcl
source $::env(ROUTER_COMMANDS)

read_db $build/7_route.odb
set ::clock_tree_built 1
read_sdc constraints/${level}_shift.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_for_timing -ext_model_file $platform/rcx_patterns.rules

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# Hold slack at the fast corner of the one path into a pin
proc fast_hold_slack {pin} {
  with_output_to_variable text [list report_checks -path_delay min -to $pin -scenes fast -format end -digits 2]
  if {![regexp {\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
    error "no hold check at [get_full_name $pin]"
  }
  return $slack
}

# Hold cells on the shift path alone into an SI pin or a kept tail: back
# from the pin through buffers, delay cells and inverters that drive
# nothing else, short of a port buffer, the cells that hold repair named
proc added_cells {net} {
  set cells {}
  while {[llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![scan_passes $driver] || [$driver isDoNotTouch]} break
    if {[string match hold* [$driver getName]]} {
      lappend cells $driver
    }
    set net [[cell_input $driver] getNet]
  }
  return $cells
}

proc cell_area {inst} {
  global dbu
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

# ----------------------------------------------------------------------------
# Hops
# ----------------------------------------------------------------------------

set listing [open $reports/scan_hops.txt w]
puts $listing "# Hold slack at the fast corner in shift, extracted wires, of every hop"
puts $listing "# between clock leaves; the capture leaf's arrival less the launch leaf's"
puts $listing [format "%-5s %-6s %9s %9s %6s  %s" chain hop slack_ps arrival_ps cells "launch -> capture"]

set classes {port_in hop_between_leaves hop_in_leaf port_out}
foreach class $classes {
  set paths($class) 0
  set hold_cells($class) 0
  set hold_area($class) 0.0
  set worst_slack($class) ""
}
set summary {}

foreach chain_set $scan_chains {
  lassign $chain_set clock first count
  for {set index $first} {$index < $first + $count} {incr index} {
    set chain [scan_chain $block $index]
    set flops [dict get $chain flops]

    set length 0
    set here [object_center [$block findBTerm "scan_in\[$index\]"]]
    set previous ""
    set leaves [dict create]
    set hops 0
    foreach flop $flops {
      set point [object_center $flop]
      set length [expr {$length + [manhattan $here $point]}]
      set here $point

      set si [$flop findITerm SI]
      set added [added_cells [$si getNet]]
      set pin [get_pins "[$flop getName]/SI"]
      if {$previous eq ""} {
        set class port_in
        set slack [fast_hold_slack $pin]
      } elseif {[clock_leaf $previous] eq [clock_leaf $flop]} {
        set class hop_in_leaf
        set slack [fast_hold_slack $pin]
      } else {
        set class hop_between_leaves
        set slack [fast_hold_slack $pin]
        incr hops
        set launch  [clock_arrival [get_pins "[$previous getName]/CLK"] fast]
        set capture [clock_arrival [get_pins "[$flop getName]/CLK"] fast]
        puts $listing [format "%-5d %-6d %9.2f %9.2f %6d  %s -> %s" $index $hops $slack \
          [expr {$capture - $launch}] [llength $added] [$previous getName] [$flop getName]]
      }
      incr paths($class)
      incr hold_cells($class) [llength $added]
      foreach inst $added {
        set hold_area($class) [expr {$hold_area($class) + [cell_area $inst]}]
      }
      if {$worst_slack($class) eq "" || $slack < $worst_slack($class)} {
        set worst_slack($class) $slack
      }
      dict set leaves [clock_leaf $flop] 1
      set previous $flop
    }

    # The tail: the last QN into the kept port buffer or the port
    set tail [dict get $chain tail]
    set end [object_center [$block findBTerm "scan_out\[$index\]"]]
    set length [expr {$length + [manhattan $here $end]}]
    set added [added_cells [$tail getNet]]
    set slack [fast_hold_slack [get_ports "scan_out\\\[$index\\\]"]]
    if {$worst_slack(port_out) eq "" || $slack < $worst_slack(port_out)} {
      set worst_slack(port_out) $slack
    }
    incr paths(port_out)
    incr hold_cells(port_out) [llength $added]
    foreach inst $added {
      set hold_area(port_out) [expr {$hold_area(port_out) + [cell_area $inst]}]
    }
    lappend summary [format "chain %-3d %-11s %5d flops %4d leaves %4d hops between leaves  wire %8.1f um" \
      $index $clock [llength $flops] [dict size $leaves] $hops [expr {double($length) / $dbu}]]
  }
}
close $listing

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set report [open $reports/scan_summary.txt w]
puts $report "# Chains of $level, routed; wire is the Manhattan length from the scan_in pin through the flops to the scan_out pin"
foreach line $summary {
  puts $report $line
  puts "Scan $line"
}
puts $report ""
puts $report "# Shift paths by class: hold cells on them alone, and the worst hold slack at the fast corner"
puts $report [format "%-20s %7s %7s %10s %10s" class paths cells area_um2 worst_ps]
set total_cells 0
set total_area 0.0
foreach class $classes {
  set line [format "%-20s %7d %7d %10.2f %10s" $class $paths($class) $hold_cells($class) $hold_area($class) \
    [expr {$worst_slack($class) eq "" ? "-" : [format %.2f $worst_slack($class)]}]]
  puts $report $line
  puts "Scan $line"
  incr total_cells $hold_cells($class)
  set total_area [expr {$total_area + $hold_area($class)}]
}
set line [format "%-20s %7s %7d %10.2f" all "" $total_cells $total_area]
puts $report $line
puts "Scan $line"
close $report
