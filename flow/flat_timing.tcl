# ============================================================================
# flat_timing.tcl
# Flat timing and clock arrival across both levels
# ============================================================================

set build      $::env(BUILD_DIR)
set port_build $::env(PORT_BUILD)
set top_build  $::env(TOP_BUILD)
set view       $::env(VIEW_CORNER)
set mode       $::env(FLAT_MODE)
set session    ${view}_$mode
file mkdir $build/reports

# The partition is read as its routed netlist, so no block view is linked
set ::env(BLOCK_LIBS) {}
source flow/libraries.tcl
source flow/spare_names.tcl
source $::env(ROUTER_COMMANDS)
read_verilog $port_build/final.v
read_verilog $top_build/final.v
link_timing_netlist felis_rtr

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set partitions [lsort [lmap cell [get_cells -filter "ref_name == rtr_port" *] {get_full_name $cell}]]
if {![llength $partitions]} {
  error "felis_rtr holds no rtr_port instance"
}
read_spef $top_build/final.spef
foreach partition $partitions {
  read_spef -path $partition $port_build/final.spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc constraints/felis_rtr_$mode.sdc
set_propagated_clock [all_clocks]

set faults {}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# A driver whose net reaches no other pin has no wire to extract, so only
# drivers with loads count as unannotated.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set report [open $build/reports/${session}_annotation.txt w]
puts $report $annotation
close $report

set unannotated 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set net [get_nets -of_objects [get_pins $name]]
  set loads [expr {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  if {$loads > 0} {
    incr unannotated
  }
}
if {$unannotated} {
  lappend faults "$unannotated drivers with loads have no parasitics"
}
if {[regexp {Found (\d+) partially unannotated} $annotation -> partial] && $partial > 0} {
  lappend faults "$partial drivers have parasitics only in part"
}

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]
report_checks -path_delay max -group_path_count 20 -digits 1 > $build/reports/${session}_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build/reports/${session}_hold.txt

if {$setup_wns < 0} {
  lappend faults [format "setup slack %.1f ps, tns %.1f ps" $setup_wns $setup_tns]
}
if {$hold_wns < 0} {
  lappend faults [format "hold slack %.1f ps, tns %.1f ps" $hold_wns $hold_tns]
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

# The top's own session names the endpoints that it leaves open itself
set file [open $build/reports/top_unconstrained_$mode.txt]
set top_open [unconstrained_endpoints [read $file]]
close $file

with_output_to_variable text {check_setup -unconstrained_endpoints -verbose}
set report [open $build/reports/${session}_unconstrained.txt w]
puts $report $text
close $report

# Spare flops of either level are counted apart and never fail
set listed [unconstrained_endpoints $text]
set open_endpoints 0
set spare_endpoints 0
foreach name $listed {
  if {[spare_flop_pin $name]} {
    incr spare_endpoints
  } elseif {$name ni $top_open} {
    incr open_endpoints
  }
}
if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> count] && $count != [llength $listed]} {
  lappend faults "$count unconstrained endpoints, [llength $listed] of them listed"
}
if {$open_endpoints} {
  lappend faults "$open_endpoints endpoints are unconstrained that the top level times"
}
set spare_flops [llength [get_cells -hierarchical -quiet -filter "ref_name =~ DFFHQNx1_*" spare_g*_dff]]
set spare_line "flat $view $mode unconstrained endpoints $open_endpoints, spare flops apart $spare_endpoints\
  (of $spare_flops spare flops)"

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------

# Arrivals are measured in the functional mode only, since the shift mode
# runs the same tree with every clock gate held open. A figure is the mean
# of early and late arrival, as the partition publishes it, and insertion
# delay takes the late arrival.

proc rise_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return {}
  }
  list [expr {($early + $late) / 2}] $late
}

proc spread {times} {
  set sorted [lsort -real $times]
  list [llength $times] [lindex $sorted 0] [lindex $sorted end] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc partition_of {name partitions} {
  foreach partition $partitions {
    if {[string first $partition/ $name] == 0} {
      return $partition
    }
  }
  return top
}

if {$mode eq "func"} {
  set published [dict create]
  set file [open $port_build/reports/clock_latency.txt]
  set columns [gets $file]
  while {[gets $file row] >= 0} {
    if {[lindex $row 0] eq $view} {
      foreach column $columns value $row {
        dict set published $column $value
      }
    }
  }
  close $file
  if {![dict exists $published mean_ps]} {
    lappend faults "clock_latency.txt publishes no latency for $view"
  }
  set lines {}

  # Every flop and SRAM clock pin, by clock and by level
  set arrival     [dict create]
  set times_of    [dict create]
  set level_times [dict create]
  set memories [get_cells -hierarchical -filter "is_memory" *]
  foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
    set pins [concat [all_registers -rise_clock $clock -edge_triggered -clock_pins] \
                     [get_pins -of_objects $memories -filter "direction == input && is_clock"]]
    set worst_pin  ""
    set worst_late 0.0
    foreach pin $pins {
      set name [get_full_name $pin]
      if {[dict exists $arrival $clock $name]} continue
      set times_here [rise_arrival $pin $clock]
      if {$times_here eq ""} continue
      lassign $times_here mean late_here
      dict set arrival $clock $name $mean
      dict lappend times_of $clock $mean
      dict lappend level_times [list $clock [partition_of $name $partitions]] $mean
      if {$late_here > $worst_late} {
        set worst_late $late_here
        set worst_pin  $name
      }
    }
    if {![dict exists $times_of $clock]} {
      lappend faults "$clock reaches no flop or SRAM clock pin"
      continue
    }
    lassign [spread [dict get $times_of $clock]] count low high
    lappend lines [list insertion_delay $clock flat $worst_late "late arrival at $worst_pin"]
    lappend lines [list skew $clock flat [expr {$high - $low}] \
      [format "%d pins, %.1f to %.1f ps" $count $low $high]]
  }

  foreach partition $partitions {
    if {![dict exists $level_times [list clk_core $partition]]} {
      lappend faults "clk_core reaches no clock pin in $partition"
      continue
    }
    lassign [spread [dict get $level_times [list clk_core $partition]]] count low high
    lappend lines [list skew clk_core $partition [expr {$high - $low}] \
      [format "%d pins, %.1f to %.1f ps" $count $low $high]]
  }

  # Port registers and the top registers across from them
  foreach partition $partitions {
    set inputs  {}
    set outputs {}
    foreach pin [get_pins -of_objects [get_cells $partition]] {
      set name [get_property $pin name]
      if {$name eq "clk_core" || [string match scan_* $name]} continue
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }

    set port_cells [dict create]
    set top_cells  [dict create]
    foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                         [get_fanin -to $outputs -startpoints_only -only_cells]] {
      set name [get_full_name $cell]
      if {[partition_of $name $partitions] eq $partition} {
        dict set port_cells $name 1
      }
    }
    foreach cell [concat [get_fanout -from $outputs -endpoints_only -only_cells] \
                         [get_fanin -to $inputs -startpoints_only -only_cells]] {
      set name [get_full_name $cell]
      if {$name ne "" && [partition_of $name $partitions] eq "top"} {
        dict set top_cells $name 1
      }
    }

    set port_times {}
    set top_times  {}
    set register_times {}
    foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
      set name [get_full_name $pin]
      set cell [get_full_name [$pin instance]]
      if {![dict exists $arrival clk_core $name]} continue
      set time [dict get $arrival clk_core $name]
      if {[dict exists $port_cells $cell]} {
        lappend port_times $time
      } elseif {[dict exists $top_cells $cell]} {
        lappend top_times $time
      }
      if {[partition_of $name $partitions] eq $partition} {
        lappend register_times $time
      }
    }
    if {![llength $port_times] || ![llength $top_times]} {
      lappend faults "$partition has no port registers or no top registers across from them"
      continue
    }
    lassign [spread $port_times] ports port_low port_high
    lassign [spread $top_times]  tops top_low top_high
    set difference [expr {max($port_high - $top_low, $top_high - $port_low)}]
    lappend lines [list arrival_difference clk_core $partition $difference \
      [format "%d port registers %.1f to %.1f ps, %d top registers %.1f to %.1f ps" \
        $ports $port_low $port_high $tops $top_low $top_high]]

    # The published figure counts every register behind the clock pin. A
    # copy whose count differs from it holds another netlist, so its figure
    # is left out of the report and the check fails.
    if {![dict exists $published mean_ps]} continue
    set pin_arrival [lindex [rise_arrival [get_pins $partition/clk_core] clk_core] 0]
    if {$pin_arrival eq ""} {
      lappend faults "clk_core has no arrival at $partition/clk_core"
      continue
    }

    lassign [spread $register_times] registers register_low register_high register_mean
    if {$registers != [dict get $published regs]} {
      lappend faults "$partition has $registers registers against [dict get $published regs] published"
      continue
    }
    set latency [expr {$register_mean - $pin_arrival}]
    lappend lines [list latency_error clk_core $partition [expr {$latency - [dict get $published mean_ps]}] \
      [format "flat %.1f ps, published %.1f ps, pin %.1f ps, %d registers" \
        $latency [dict get $published mean_ps] $pin_arrival $registers]]
  }

  set report [open $build/reports/${session}_clock.tsv w]
  foreach line $lines {
    lassign $line figure clock scope value note
    puts $report [join [list $figure $view $mode $clock $scope [format %.1f $value] $note] \t]
  }
  close $report
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set summary [open $build/reports/${session}_summary.txt w]
set line [format "flat %-5s %-5s setup wns %7.1f tns %9.1f  hold wns %7.1f tns %9.1f" \
  $view $mode $setup_wns $setup_tns $hold_wns $hold_tns]
puts $line
puts $summary $line
puts $spare_line
puts $summary $spare_line
foreach fault $faults {
  puts "FLAT FAIL: $session: $fault"
  puts $summary "FLAT FAIL: $session: $fault"
}
if {![llength $faults]} {
  puts "FLAT PASS: $session"
  puts $summary "FLAT PASS: $session"
}
close $summary
