# ============================================================================
# xbar_hold.tcl
# Shortest flat paths into the partitions' crossbar inputs
# ============================================================================

set build      $::env(BUILD_DIR)
set port_build $::env(PORT_BUILD)
set top_build  $::env(TOP_BUILD)
set view       $::env(VIEW_CORNER)
set session    xbar_hold_$view
file mkdir $build/reports

set ::env(BLOCK_LIBS) {}
source flow/libraries.tcl
source $::env(ROUTER_COMMANDS)
read_verilog $port_build/final.v
read_verilog $top_build/final.v
link_timing_netlist felis_rtr

set partitions [lsort [lmap cell [get_cells -filter "ref_name == rtr_port" *] {get_full_name $cell}]]
if {![llength $partitions]} {
  error "felis_rtr holds no rtr_port instance"
}
read_spef $top_build/final.spef
foreach partition $partitions {
  read_spef -path $partition $port_build/final.spef
}

set ::clock_tree_built 1
read_sdc constraints/felis_rtr_func.sdc
set_propagated_clock [all_clocks]

set faults {}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Early and late rising arrival of clk_core at a pin, in ps
proc rise_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return {}
  }
  list $early $late
}

# Earliest data arrival at a pin over both transitions, in ps
proc earliest_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set times {}
  foreach {-> time} [regexp -all -inline {[rf] ([-0-9.]+):[-0-9.]+} $text] {
    lappend times $time
  }
  if {![llength $times]} {
    return {}
  }
  tcl::mathfunc::min {*}$times
}

proc partition_of {name partitions} {
  foreach partition $partitions {
    if {[string first $partition/ $name] == 0} {
      return $partition
    }
  }
  return top
}

# Each partition's mean register arrival, midway between early and late, as
# its constraints count the port budgets
set register_times [dict create]
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  set name  [get_full_name $pin]
  set level [partition_of $name $partitions]
  if {$level eq "top"} continue
  set times [rise_arrival $pin]
  if {$times eq ""} continue
  dict lappend register_times $level [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}
set register_mean [dict create]
foreach partition $partitions {
  if {![dict exists $register_times $partition]} {
    lappend faults "clk_core reaches no register in $partition"
    continue
  }
  set times [dict get $register_times $partition]
  dict set register_mean $partition [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Source clock pins, looked up once a register
set source_clock [dict create]
proc source_arrival {cell} {
  global source_clock
  set name [get_full_name $cell]
  if {![dict exists $source_clock $name]} {
    set time {}
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"]
    if {[llength $clock_pin] == 1} {
      set time [lindex [rise_arrival $clock_pin] 0]
    }
    dict set source_clock $name $time
  }
  dict get $source_clock $name
}

proc source_kind {name partitions} {
  set level [partition_of $name $partitions]
  if {$level ne "top"} {
    return $level
  }
  if {[regexp {^u_inject\.} $name]} {
    return injection
  }
  if {[regexp {^u_alloc\.xb_select} $name]} {
    return select
  }
  return other
}

# ----------------------------------------------------------------------------
# Paths into the crossbar inputs
# ----------------------------------------------------------------------------

# Each input pin drives one buffer at the pin inside the partition, and the
# arrival is read at that buffer's input, since the timer keeps no vertex on
# a hierarchical pin. Paths are enumerated per endpoint inside the
# partition, every source of every pin within the limits below, and the
# earliest arrival of each pin must equal the timer's own, or the
# enumeration missed a source.
set path_limit     1000000
set endpoint_limit 200
set groups         {xb_valid xb_vc xb_flit xb_side}

set rows    {}
set summary {}
foreach partition $partitions {
  foreach group $groups {
    set leaves [dict create]
    foreach pin [get_pins -quiet -of_objects [get_cells $partition] -filter "direction == input"] {
      set name [get_property $pin name]
      if {![regexp "^${group}(\\\[\[0-9\]+\\\])?\$" $name]} continue
      set loads {}
      foreach load [get_pins -quiet -of_objects [get_nets -quiet $partition/$name]] {
        if {[get_full_name $load] ne [get_full_name $pin] && [get_property $load direction] eq "input"} {
          lappend loads $load
        }
      }
      if {[llength $loads] != 1} {
        lappend faults "$partition/$name has [llength $loads] loads inside the partition, not one input buffer"
        continue
      }
      dict set leaves [get_full_name [lindex $loads 0]] $name
    }
    if {![dict size $leaves]} {
      lappend faults "$partition has no $group pin"
      continue
    }

    set ends [find_timing_paths -path_delay min -through [get_pins [dict keys $leaves]] \
                -group_path_count $path_limit -endpoint_path_count $endpoint_limit]
    if {[llength $ends] >= $path_limit} {
      lappend faults "$partition $group: $path_limit paths, the enumeration may be cut short"
    }
    set per_endpoint [dict create]
    set shortest [dict create]
    foreach end $ends {
      dict incr per_endpoint [get_full_name [$end pin]]
      set leaf ""
      foreach point [path_points $end] {
        lassign $point point_pin point_arrival
        set name [get_full_name $point_pin]
        if {[dict exists $leaves $name]} {
          set leaf $name
          set arrival [expr {$point_arrival * 1e12}]
          break
        }
      }
      if {$leaf eq ""} {
        lappend faults "$partition $group: a path to [get_full_name [$end pin]] crosses no input buffer"
        continue
      }
      set start_cell [[path_startpoint $end] instance]
      set start [get_full_name $start_cell]
      set key [list [dict get $leaves $leaf] $start]
      if {![dict exists $shortest $key] || $arrival < [lindex [dict get $shortest $key] 0]} {
        dict set shortest $key [list $arrival $leaf $start_cell]
      }
    }
    dict for {endpoint count} $per_endpoint {
      if {$count >= $endpoint_limit} {
        lappend faults "$partition $group: $count paths to $endpoint, the enumeration may be cut short"
      }
    }

    # Earliest arrival of each pin against the timer's
    set earliest [dict create]
    dict for {key value} $shortest {
      lassign $key name start
      set arrival [lindex $value 0]
      if {![dict exists $earliest $name] || $arrival < [dict get $earliest $name]} {
        dict set earliest $name $arrival
      }
    }
    dict for {leaf name} $leaves {
      set timer [earliest_arrival [get_pins $leaf]]
      if {$timer eq ""} {
        lappend faults "$partition/$name has no arrival"
      } elseif {![dict exists $earliest $name]} {
        lappend faults "$partition/$name: no path found, the timer has [format %.1f $timer] ps"
      } elseif {abs([dict get $earliest $name] - $timer) > 0.05} {
        lappend faults [format "%s/%s: shortest path found %.2f ps, the timer has %.2f ps" \
          $partition $name [dict get $earliest $name] $timer]
      }
    }

    set mean [expr {[dict exists $register_mean $partition] ? [dict get $register_mean $partition] : 0.0}]
    dict for {key value} $shortest {
      lassign $key name start
      lassign $value arrival leaf start_cell
      set clock [source_arrival $start_cell]
      if {$clock eq ""} {
        lappend faults "$partition/$name: source $start has no clk_core arrival"
        continue
      }
      lappend rows [list $partition $group $name [source_kind $start $partitions] $start \
        $clock $arrival [expr {$arrival - $clock}] $mean [expr {$arrival - $mean}]]
    }
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report [open $build/reports/${session}_paths.tsv w]
puts $report [join {partition group pin source startpoint source_clock_ps arrival_ps path_ps capture_mean_ps after_capture_ps} \t]
foreach row $rows {
  lassign $row partition group name kind start clock arrival path mean after
  puts $report [join [list $partition $group $name $kind $start \
    [format %.2f $clock] [format %.2f $arrival] [format %.2f $path] [format %.2f $mean] [format %.2f $after]] \t]
}
close $report

# The shortest path of each pin group from each kind of source, and over all
set best [dict create]
foreach row $rows {
  lassign $row partition group name kind start clock arrival path mean after
  foreach scope [list $kind all] {
    set key [list $partition $group $scope]
    if {![dict exists $best $key] || $path < [lindex [dict get $best $key] 0]} {
      dict set best $key [list $path $after $name $start]
    }
  }
}

set report [open $build/reports/${session}.tsv w]
puts $report [join {corner partition group source path_ps after_capture_ps pin startpoint} \t]
foreach key [lsort [dict keys $best]] {
  lassign $key partition group scope
  lassign [dict get $best $key] path after name start
  puts $report [join [list $view $partition $group $scope [format %.1f $path] [format %.1f $after] $name $start] \t]
}
foreach fault $faults {
  puts $report "FAULT\t$fault"
}
close $report

set lowest {}
dict for {key value} $best {
  if {[lindex $key 2] ne "all"} continue
  if {$lowest eq "" || [lindex $value 0] < [lindex $lowest 0]} {
    set lowest [concat $value [lrange $key 0 1]]
  }
}
if {$lowest ne ""} {
  lassign $lowest path after name start partition
  puts [format "xbar hold %-5s shortest path %.1f ps to %s/%s from %s, %.1f ps after its registers' mean clock" \
    $view $path $partition $name $start $after]
}
foreach fault $faults {
  puts "XBAR HOLD FAULT: $fault"
}
