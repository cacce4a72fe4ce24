# ============================================================================
# clocks.tcl
# Top clock arrivals against the partition's latency
# ============================================================================

# The partitions publish the mean arrival of their registers behind the
# clock pin (build/rtr_port/reports/clock_latency.txt). A partition's port
# registers are then taken to arrive at the pin's arrival plus that mean,
# within the published spread of its port registers, and the top's own
# boundary registers are compared against them.

proc read_published_latency {path} {
  set latency [dict create]
  set file [open $path]
  gets $file
  while {[gets $file line] >= 0} {
    lassign $line corner mean driven registers register_min register_max ports port_min port_max
    dict set latency $corner [dict create mean $mean port_min $port_min port_max $port_max register_max $register_max]
  }
  close $file
  return $latency
}

proc mean_rise_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -digits 3 -scene $corner $pin]
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

proc spread_of {times} {
  set sorted [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  list [llength $times] [lindex $sorted 0] [lindex $sorted end] $mean
}

# Top registers that a partition pin reaches or that reach one. A clock
# gate whose enable a partition pin reaches is left out: its clock pin leads
# its flops by design, and its enable has a check of its own after the tree.
proc boundary_registers {} {
  set blocks [get_cells -filter "ref_name == rtr_port" *]
  set outputs [get_pins -of_objects $blocks -filter "direction == output"]
  set inputs  [get_pins -of_objects $blocks -filter "direction == input && name != clk_core && name != scan_en"]
  set found [dict create]
  foreach cell [concat [get_fanout -from $outputs -endpoints_only -only_cells] \
                       [get_fanin -to $inputs -startpoints_only -only_cells]] {
    if {[get_property $cell is_macro]} continue
    if {[string match ICG* [get_property $cell ref_name]]} continue
    if {[llength [get_pins -quiet -of_objects $cell -filter "is_clock"]] == 0} continue
    dict set found [get_full_name $cell] $cell
  }
  dict values $found
}

# Returns the mean arrival of the top's boundary registers less that of the
# partitions' port registers, at each corner
proc boundary_mean {registers corner} {
  set times {}
  foreach cell $registers {
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
      set time [mean_rise_arrival $pin $corner]
      if {$time ne ""} {
        lappend times $time
      }
    }
  }
  lindex [spread_of $times] 3
}

proc clock_balance {build stage published} {
  set registers [boundary_registers]
  set report [open $build/reports/${stage}_clock_balance.txt w]
  set offsets [dict create]
  foreach corner {slow fast} {
    set latency [dict get $published $corner]

    set top_times {}
    foreach cell $registers {
      foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
        set time [mean_rise_arrival $pin $corner]
        if {$time ne ""} {
          lappend top_times $time
        }
      }
    }
    lassign [spread_of $top_times] count top_min top_max top_mean
    set line [format "%-8s %-5s top boundary registers %5d  arrival %6.1f .. %6.1f  mean %6.1f" \
      $stage $corner $count $top_min $top_max $top_mean]
    puts $line
    puts $report $line

    set worst 0.0
    set deepest 0.0
    set port_means {}
    foreach block [get_cells -filter "ref_name == rtr_port" *] {
      set pin_time [mean_rise_arrival [get_pins [get_full_name $block]/clk_core] $corner]
      lappend port_means [expr {$pin_time + [dict get $latency mean]}]
      set port_min [expr {$pin_time + [dict get $latency port_min]}]
      set port_max [expr {$pin_time + [dict get $latency port_max]}]
      set difference [expr {max($port_max - $top_min, $top_max - $port_min)}]
      set worst   [expr {max($worst, $difference)}]
      set deepest [expr {max($deepest, $pin_time + [dict get $latency register_max])}]
      set line [format "%-8s %-5s %-10s pin %6.1f  port registers %6.1f .. %6.1f  difference to top %6.1f" \
        $stage $corner [get_full_name $block] $pin_time $port_min $port_max $difference]
      puts $line
      puts $report $line
    }
    set offset [expr {$top_mean - [tcl::mathop::+ {*}$port_means] / [llength $port_means]}]
    dict set offsets $corner $offset
    set line [format "%-8s %-5s worst arrival difference %6.1f  top later by %6.1f  flat insertion %6.1f" \
      $stage $corner $worst $offset [expr {max($deepest, $top_max)}]]
    puts $line
    puts $report $line
  }
  close $report
  return $offsets
}
