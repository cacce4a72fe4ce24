# ============================================================================
# gate_setup.tcl
# Clock-gating setup of every clock gate after the tree
# ============================================================================

# A gate's clock pin leads its flops by the gate's own delay and any buffer
# below it, so its enable must meet the gate's setup at that earlier edge.
# The slack at the enable pin counts the lead and the setup already, so a
# gate passes when that slack is at least the margin. Against the flops'
# own edge this is an enable slack of at least the lead, the gate's setup
# and the margin. A bank with a failing gate keeps its feedback mux.

set build  $::env(BUILD_DIR)
set level  $::env(LEVEL)
set stage  $::env(GATE_STAGE)
set output gate_setup_$stage
set margin 20.0
if {[info exists ::env(GATE_REPORT)]} {
  set output $::env(GATE_REPORT)
}
file mkdir $build/reports

if {$level eq "felis_rtr"} {
  source flow/felis_rtr/corners.tcl
} else {
  source flow/corners.tcl
}
source $::env(ROUTER_COMMANDS)
read_db $build/$stage.odb

set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
if {[info exists ::env(GATE_EXTRA_SDC)]} {
  read_sdc $::env(GATE_EXTRA_SDC)
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# The placed tree is priced as the clock tree stage prices it, the routed
# one from its extraction
if {$stage eq "7_route"} {
  extract_for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Arrivals and sinks
# ----------------------------------------------------------------------------

# Rising arrival at a clock pin at SS, midway between early and late
proc slow_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 -scene slow $pin]
  if {![regexp {\(clk_(?:core|fabric) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

# Clock pins that a gate drives, through the buffers and inverters below it
proc gate_sinks {pin} {
  set sinks {}
  foreach net [get_nets -quiet -of_objects $pin] {
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[regexp {^(BUF|INV|HB|CKINV)} [get_property $cell ref_name]]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend sinks {*}[gate_sinks $output]
        }
      } else {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------

set report [open $build/reports/$output.txt w]
set header [format "%-84s %5s %8s %8s %7s %7s %8s %8s  %s" gate sinks clock_ps sinks_ps lead_ps setup_ps \
  slack_ps flops_ps verdict]
puts $report $header

set gates   0
set failing 0
set unread  {}
set leads   {}
set banks   [dict create]
foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
  set name [get_full_name $cell]
  incr gates
  set clock_pin  [get_pins -of_objects $cell -filter "name == CLK"]
  set enable_pin [get_pins -of_objects $cell -filter "name == ENA"]
  set gated_pin  [get_pins -of_objects $cell -filter "name == GCLK"]

  set sink_times {}
  set sinks [gate_sinks $gated_pin]
  foreach sink $sinks {
    set time [slow_arrival $sink]
    if {$time ne ""} {
      lappend sink_times $time
    }
  }
  set clock_time [slow_arrival $clock_pin]

  with_output_to_variable text [list report_checks -to $enable_pin -path_delay max -scenes slow -digits 3]
  set have_slack [regexp {([-0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text -> slack]
  set have_setup [regexp {(-?[0-9.]+)\s+[-0-9.]+\s+library setup time} $text -> setup]
  if {$clock_time eq "" || [llength $sink_times] == 0 || !$have_slack || !$have_setup} {
    lappend unread $name
    puts $report [format "%-84s %5d  not timed" $name [llength $sinks]]
    continue
  }

  set setup [expr {-$setup}]
  set mean  [expr {[tcl::mathop::+ {*}$sink_times] / [llength $sink_times]}]
  set lead  [expr {$mean - $clock_time}]
  set flops [expr {$slack + $lead + $setup}]
  lappend leads $lead
  if {$slack >= $margin} {
    set verdict pass
  } else {
    set verdict FAIL
    incr failing
  }

  # The bank is the gated bank or the SRAM that the gate belongs to
  regsub {\.(g_slice\[[0-9]+\]\.u_gate|u_(wr|rd)_gate)\.u_icg$} $name "" bank
  if {$verdict eq "FAIL"} {
    dict set banks $bank 1
  }
  puts $report [format "%-84s %5d %8.1f %8.1f %7.1f %7.1f %8.1f %8.1f  %s" $name [llength $sink_times] \
    $clock_time $mean $lead $setup $slack $flops $verdict]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $leads]} {
  set sorted [lsort -real $leads]
  set summary [format "gate setup %s %s: %d gates, %d below %.0f ps, %d not timed; lead %.1f to %.1f ps, mean %.1f" \
    $level $stage $gates $failing $margin [llength $unread] [lindex $sorted 0] [lindex $sorted end] \
    [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]]
} else {
  set summary [format "gate setup %s %s: %d gates, none timed" $level $stage $gates]
}
puts $report $summary
foreach bank [dict keys $banks] {
  puts $report "keeps its mux: $bank"
}
close $report
puts $summary

if {$gates == 0 || [llength $unread] || $failing} {
  foreach bank [dict keys $banks] {
    puts "keeps its mux: $bank"
  }
  foreach name $unread {
    puts "not timed: $name"
  }
  error "gate setup of $level failed: $failing gates below the margin, [llength $unread] not timed"
}
