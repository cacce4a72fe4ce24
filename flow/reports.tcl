# ============================================================================
# reports.tcl
# Slack, limit and area reports of a stage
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
}
