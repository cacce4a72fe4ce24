# ============================================================================
# crossbar.tcl
# Crossbar hold repair of the top level
# ============================================================================

# The partitions budget their crossbar inputs for hold at the shortest path
# into them less 40 ps (constraints/rtr_port.sdc) and add no delay there.
# The injection and select registers lie nearest the crossbar, so the top
# holds its paths from them to the partitions' crossbar inputs at 70 ps at
# the fast corner, the budget plus those 40 ps, counted from the register's
# clock pin.
set crossbar_floor   70

# The injection traversal register is a gated bank, so its flit fields are
# named after the bank's slices and only its valid keeps the st_ name. A
# pattern that matches no register stops the stage, so that a renamed
# source cannot leave its paths unfloored.
set crossbar_sources {u_inject.u_queue.st_* u_inject.u_queue.u_st_bank.*bits* u_alloc.xb_select*}

proc crossbar_driver {net} {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return {}
  }
  lindex $drivers 0
}

proc crossbar_kind {cell} {
  set master [get_property $cell ref_name]
  if {$master eq "rtr_port" || [get_property $cell is_memory] \
      || [regexp {DFF|SDF|DHL|DLL|ICG|^TIE} $master]} {
    return register
  }
  if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
    return buffer
  }
  return logic
}

# A net of one source: driven by a register, a partition pin or a port,
# through buffers only
proc crossbar_source_net {net} {
  while 1 {
    set driver [crossbar_driver $net]
    if {$driver eq ""} {
      return 1
    }
    set cell [$driver instance]
    switch [crossbar_kind $cell] {
      register { return 1 }
      logic    { return 0 }
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [get_nets -of_objects $inputs]
  }
}

# Returns the partitions' crossbar inputs, and the nets and cells of the
# crossbar between the sources' own nets and those inputs
proc crossbar_logic {} {
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == rtr_port" *] -filter "direction == input"] {
    if {[string match xb_* [get_property $pin name]]} {
      lappend inputs $pin
    }
  }
  if {[llength $inputs] != 4 * 267} {
    error "crossbar: [llength $inputs] partition crossbar inputs, not [expr {4 * 267}]"
  }

  set nets  [dict create]
  set cells [dict create]
  set todo [lmap pin $inputs {get_nets -of_objects $pin}]
  while {[llength $todo]} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    set name [get_full_name $net]
    if {[dict exists $nets $name] || [crossbar_source_net $net]} continue
    dict set nets $name 1
    set cell [[crossbar_driver $net] instance]
    dict set cells [get_full_name $cell] 1
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      lappend todo [get_nets -of_objects $input]
    }
  }
  list $inputs [dict keys $nets] [dict keys $cells]
}

# The floor's check counts the partition view's hold time at the input on
# top of the delay it is given, so each input gets the floor less its own
# hold time at the fast corner, rounded up to 1 ps, and inputs that share a
# value share one exception.
proc set_crossbar_floor {sources inputs} {
  global crossbar_floor
  set values [dict create]
  foreach end [find_timing_paths -path_delay min -scenes fast -from $sources -to $inputs \
                 -group_path_count [llength $inputs] -endpoint_path_count 1] {
    set hold [expr {[$end margin] * 1e12}]
    dict lappend values [expr {int(ceil($crossbar_floor - $hold))}] [get_full_name [$end pin]]
  }
  dict for {value pins} $values {
    set_min_delay -ignore_clock_latency $value -from $sources -to [get_pins $pins]
  }
  set short [llength [find_timing_paths -path_delay min -from $sources -to $inputs \
                        -group_path_count [llength $inputs] -slack_max 0]]
  puts "Crossbar floor: [dict size $values] exceptions, $short inputs short of $crossbar_floor ps"
  return $short
}

# The crossbar's nets and cells are kept from every hold repair of the
# top, so that any delay goes on a source's own side
proc keep_crossbar {} {
  global crossbar_nets crossbar_cells
  lassign [crossbar_logic] inputs crossbar_nets crossbar_cells
  set_dont_touch [get_nets $crossbar_nets]
  set_dont_touch [get_cells $crossbar_cells]
  return $inputs
}

proc free_crossbar {} {
  global crossbar_nets crossbar_cells
  unset_dont_touch [get_nets $crossbar_nets]
  unset_dont_touch [get_cells $crossbar_cells]
}

proc crossbar_source_registers {} {
  global crossbar_sources
  set sources {}
  foreach pattern $crossbar_sources {
    set matched [get_cells -quiet $pattern]
    if {![llength $matched]} {
      error "crossbar: no register matches $pattern"
    }
    lappend sources {*}$matched
  }
  return $sources
}

# Hold repair with the crossbar kept, and then the floor on the center's
# sources. The floor's repair takes no margin, since the floor already
# holds the 40 ps of clock difference and its whole path lies in this level.
# It runs only where an input is short, because a repair also pads the ends
# that meet hold narrowly.
proc repair_crossbar_hold {margin} {
  global crossbar_nets crossbar_cells
  set inputs  [keep_crossbar]
  set sources [crossbar_source_registers]
  puts "Crossbar hold: [llength $crossbar_nets] nets and [llength $crossbar_cells] cells kept,\
        [llength $sources] sources in the center"

  repair_hold $margin
  if {[set_crossbar_floor $sources $inputs]} {
    repair_hold 0
  }
  unset_path_exceptions -hold -from $sources -to $inputs
  free_crossbar
}
