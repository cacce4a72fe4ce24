# ============================================================================
# branches.tcl
# ECO 1 link branches and new paths on extracted wires
# ============================================================================

set build $::env(BUILD_DIR)
file mkdir $build/reports

source flow/felis_rtr/corners.tcl
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc constraints/felis_rtr_func.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report [open $build/reports/eco_branches.txt w]

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------

# Each branch runs from its link gate in the die-edge gap to its entry
# buffer in the center, unbuffered through the channel. Delay, slew and
# capacitance are the slow corner's, the worst that sta gives.
puts $report [format "%-6s %9s %10s %10s %10s" link wire_um delay_ps slew_ps cap_ff]
foreach link {xm xp ym yp} {
  set net    [$block findNet eco1_link_${link}_Y]
  set wire   [$net getWire]
  if {$net eq "NULL" || $wire eq "NULL"} {
    error "branch $link has no routed net"
  }
  set length [expr {double([$wire getLength]) / $dbu}]
  set driver [get_pins eco1_link_$link/Y]
  set load   [get_pins eco1_entry_$link/A]
  set from   [lindex [lsort -real [list [get_property $driver arrival_max_rise] [get_property $driver arrival_max_fall]]] end]
  set to     [lindex [lsort -real [list [get_property $load arrival_max_rise] [get_property $load arrival_max_fall]]] end]
  set slow   [get_property $load slew_max]
  with_output_to_variable net_text {report_net -corner slow -digits 3 eco1_link_${link}_Y}
  regexp {Total capacitance: ([0-9.]+)-([0-9.]+)} $net_text -> cap_min cap_max
  puts $report [format "%-6s %9.1f %10.1f %10.1f %10.3f" $link $length [expr {$to - $from}] $slow $cap_max]
}

# ----------------------------------------------------------------------------
# New paths
# ----------------------------------------------------------------------------

set new_pins [get_pins -of_objects [get_cells eco1_*] -filter "direction == output"]
set new_flops [get_cells {u_ctrl.link_up* u_ctrl.u_regs.u_link_up_sync.*}]
puts $report "\nWorst setup path through a new gate, slow corner"
close $report
report_checks -corner slow -path_delay max -through $new_pins -fields {slew cap input_pins} -digits 1 \
  >> $build/reports/eco_branches.txt
set report [open $build/reports/eco_branches.txt a]
puts $report "\nWorst setup and hold paths into the new registers"
close $report
report_checks -corner slow -path_delay max -to $new_flops -fields {slew cap} -digits 1 >> $build/reports/eco_branches.txt
report_checks -corner fast -path_delay min -to $new_flops -fields {slew cap} -digits 1 >> $build/reports/eco_branches.txt
report_checks -corner fast -path_delay min -through $new_pins -fields {slew cap} -digits 1 >> $build/reports/eco_branches.txt
puts [read [open $build/reports/eco_branches.txt] 400]
