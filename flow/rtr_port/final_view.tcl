# ============================================================================
# final_view.tcl
# Routed partition timing view and clock latency
# ============================================================================

# One corner a session, since a view written with several corners loaded
# gets the slow clock to output. The SDC is read without its drivers, which
# would otherwise count into every arc of the view.

set build $::env(BUILD_DIR)
set view  $::env(VIEW_CORNER)
file mkdir $build/final $build/reports

source flow/libraries.tcl
source $::env(ROUTER_COMMANDS)
read_db $build/7_route.odb

set sdc_views 1
set ::clock_tree_built 1
read_sdc constraints/rtr_port_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_for_timing -ext_model_file $platform/rcx_patterns.rules

write_timing_model -library_name rtr_port_$view $build/final/rtr_port_$view.lib

# ----------------------------------------------------------------------------
# Clock-pin latency
# ----------------------------------------------------------------------------

# The published figure is the mean arrival at the registers, midway between
# early and late. Port registers are those that a port reaches or that reach
# a port, and their spread about the mean is the figure the top relies on.
set latencies [lindex [dict values [::clock_arrival::sinks clk_core]] 0]
set published [mean_clock_arrival clk_core]

# The scan ports reach every flop through SE and are left out.
set data_inputs  {}
set data_outputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend data_outputs $port
  }
}
set port_cells [dict create]
foreach cell [get_fanout -from $data_inputs -endpoints_only -only_cells] {
  dict set port_cells [get_full_name $cell] 1
}
foreach cell [get_fanin -to $data_outputs -startpoints_only -only_cells] {
  dict set port_cells [get_full_name $cell] 1
}

set all_times  {}
set port_times {}
dict for {pin time} $latencies {
  lappend all_times $time
  set cell [get_full_name [$pin instance]]
  if {[dict exists $port_cells $cell]} {
    lappend port_times $time
  }
}

proc rise_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  expr {($early + $late) / 2}
}

set sram_times {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_64x64" *] -filter "name == rclk || name == wclk"] {
  lappend sram_times [rise_arrival $pin]
}

proc spread {times} {
  if {![llength $times]} {
    return [list 0 0 0]
  }
  set sorted [lsort -real $times]
  list [llength $times] [lindex $sorted 0] [lindex $sorted end]
}

lassign [spread $all_times]  registers register_min register_max
lassign [spread $port_times] ports port_min port_max
lassign [spread $sram_times] srams sram_min sram_max

# The same with a BUFx4 driving the clock pin, as sign-off counts it. This
# holds the buffer's own delay (about 18 ps at SS) and the effect of its
# slew on the tree, where the figure above has a clock pin with no slew.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk_core]
set driven [mean_clock_arrival clk_core]

set line [format "%-5s %9.1f %9.1f %6d %8.1f %8.1f %6d %8.1f %8.1f %6d %8.1f %8.1f" $view $published $driven \
  $registers $register_min $register_max $ports $port_min $port_max $srams $sram_min $sram_max]
puts "Clock latency: $line"
set report [open $build/reports/clock_latency_$view.txt w]
puts $report $line
close $report
