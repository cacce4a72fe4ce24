# ============================================================================
# reports.tcl
# Slack, limit, area and endpoint reports of a stage
# ============================================================================

proc stage_reports {build stage} {
  set summary [open $build/reports/${stage}_summary.txt w]
  foreach corner {slow fast} {
    set line [format "%-10s %-5s setup wns %7.1f tns %10.1f  hold wns %7.1f tns %9.1f" $stage $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    puts $line
    puts $summary $line
  }
  close $summary
  report_design_area
  report_checks -path_delay max -group_path_count 20 -digits 1 -scenes slow > $build/reports/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 20 -digits 1 -scenes fast > $build/reports/${stage}_hold_fast.txt
  report_checks -path_delay min -group_path_count 5 -digits 1 -scenes slow  > $build/reports/${stage}_hold_slow.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators      > $build/reports/${stage}_limits.txt
  report_design_area                                                        > $build/reports/${stage}_area.txt
  endpoint_table $build $stage 30
}

# ----------------------------------------------------------------------------
# Failing setup endpoints
# ----------------------------------------------------------------------------

# Rising arrival at a clock pin at SS, midway between early and late
proc endpoint_clock_arrival {pin} {
  if {$pin eq "" || [get_property $pin is_port]} {
    return ""
  }
  with_output_to_variable text [list report_arrival -digits 3 -scene slow $pin]
  if {![regexp {\(clk_(?:core|fabric) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  format %.1f [expr {($early + $late) / 2}]
}

# The clock pin of the register that owns a data pin
proc endpoint_register_clock {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $candidate is_clock]} {
      return $candidate
    }
  }
  return ""
}

# One line an endpoint whose setup slack at SS lies below the limit (the
# stages ask for 30 ps, the margin of setup repair), with the
# path split into launch (clock to output), logic (cell arcs) and wire (net
# arcs), in ps
proc endpoint_table {build stage {limit 0}} {
  set table [open $build/reports/${stage}_endpoints.tsv w]
  puts $table [join {slack startpoint endpoint start_clock launch logic wire arrival end_clock cells} "\t"]
  set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
              -slack_max $limit -sort_by_slack -scenes slow]
  foreach path_end $ends {
    set points   [get_property $path_end points]
    set start    [get_property [lindex $points 0] pin]
    set previous [get_property [lindex $points 0] arrival]
    set launch 0.0
    set logic  0.0
    set wire   0.0
    set cells  0
    set start_clock [endpoint_clock_arrival [endpoint_register_clock $start]]
    if {$start_clock ne ""} {
      set launch [expr {$previous - $start_clock}]
    }
    foreach point [lrange $points 1 end] {
      set pin      [get_property $point pin]
      set arrival  [get_property $point arrival]
      set step     [expr {$arrival - $previous}]
      set previous $arrival
      if {[get_property $pin direction] eq "input" || [get_property $pin is_port]} {
        set wire [expr {$wire + $step}]
      } else {
        set logic [expr {$logic + $step}]
        incr cells
      }
    }
    set end [get_property $path_end endpoint]
    puts $table [join [list [format %.1f [get_property $path_end slack]] [get_full_name $start] [get_full_name $end] \
                         $start_clock [format %.1f $launch] [format %.1f $logic] [format %.1f $wire] \
                         [format %.1f $previous] [endpoint_clock_arrival [endpoint_register_clock $end]] $cells] "\t"]
  }
  close $table
}
