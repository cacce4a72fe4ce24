# ============================================================================
# handoff_check.tcl
# Hand-off SDC of one level, mode and corner
# ============================================================================

set level       $::env(LEVEL)
set mode        $::env(HANDOFF_MODE)
set view        $::env(VIEW_CORNER)
set build       $::env(BUILD_DIR)
set reports     $::env(HANDOFF_REPORTS)
set constraints $::env(HANDOFF_CONSTRAINTS)
set sdc         $::env(HANDOFF_SDC)
set tolerance   $::env(HANDOFF_TOLERANCE)
set session     ${level}_${mode}_${view}_$constraints
file mkdir $reports

# ----------------------------------------------------------------------------
# Routed netlist and parasitics
# ----------------------------------------------------------------------------

source flow/libraries.tcl
read_verilog $build/final.v
link_design $level
read_spef $build/final.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The project's SDC sets its port delays against the built tree, as the
# layout's own sessions read it. The delivered SDC stands alone.
if {$constraints eq "project"} {
  set ::clock_tree_built 1
  read_sdc constraints/${level}_$mode.sdc
  set_propagated_clock [all_clocks]
} else {
  read_sdc $sdc
}

# Kept bad inputs are read on top of the delivered SDC
if {[info exists ::env(HANDOFF_SDC_CHANGES)]} {
  foreach file $::env(HANDOFF_SDC_CHANGES) {
    read_sdc $file
  }
}

# ----------------------------------------------------------------------------
# Worst slacks
# ----------------------------------------------------------------------------

# Slacks and the tolerance are in ps
set slacks [list [worst_slack -max] [worst_slack -min]]
report_checks -path_delay max -format full_clock_expanded -digits 3 > $reports/${session}_setup.txt
report_checks -path_delay min -format full_clock_expanded -digits 3 > $reports/${session}_hold.txt

# ----------------------------------------------------------------------------
# Project's slacks and hand-off SDC
# ----------------------------------------------------------------------------

# The delivered SDC keeps the reference pin that this corner's session
# took for the mean clock arrival. The drivers' library names are taken
# out, so that a reader finds each cell in its own libraries, as the
# project's SDC does.
if {$constraints eq "project"} {
  set report [open $reports/${session}.tsv w]
  puts $report [join [list $level $mode $view {*}[lmap slack $slacks {format %.4f $slack}]] \t]
  close $report
  puts [format "handoff %-9s %-5s %-7s project   setup %10.4f hold %10.4f" $level $mode $view {*}$slacks]

  file mkdir [file dirname $sdc]
  write_sdc -no_timestamp -digits 6 $sdc
  set file [open $sdc]
  set text [read $file]
  close $file
  regsub -all -- { -library \S+} $text {} text
  set file [open $sdc w]
  puts -nonewline $file $text
  close $file
  puts "handoff: wrote $sdc"
  exit 0
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set expected {}
set file [open $::env(HANDOFF_REFERENCE)]
lassign [split [gets $file] \t] row_level row_mode row_view setup hold
close $file
if {[list $row_level $row_mode $row_view] eq [list $level $mode $view]} {
  set expected [list $setup $hold]
}
if {[llength $expected] != 2 || ![string is double -strict $setup] || ![string is double -strict $hold]} {
  puts "HANDOFF FAIL: $session: no slacks of the project's SDC in $::env(HANDOFF_REFERENCE)"
  exit 1
}

set faults 0
set report [open $reports/${level}_${mode}_${view}_check.tsv w]
foreach check {setup hold} project $expected delivered $slacks {
  set difference [expr {$delivered - $project}]
  set verdict pass
  if {abs($difference) > $tolerance} {
    set verdict FAIL
    incr faults
  }
  puts $report [join [list $level $mode $view $check [format %.4f $project] [format %.4f $delivered] \
    [format %.4f $difference] $verdict] \t]
  puts [format "handoff %-9s %-5s %-7s %-5s project %10.4f delivered %10.4f difference %8.4f %s" \
    $level $mode $view $check $project $delivered $difference $verdict]
}
close $report

if {$faults} {
  puts "HANDOFF FAIL: $session: $faults slacks differ from the project's SDC by more than $tolerance ps"
  exit 1
}
puts "HANDOFF PASS: $session"
