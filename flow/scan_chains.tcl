# ============================================================================
# scan_chains.tcl
# Scan chain tracing and clock leaves, by odb
# ============================================================================

# A chain runs from QN to the next SI through buffers, delay cells and
# inverters, the port and hold buffers among them.
proc scan_passes {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc cell_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc cell_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# Center of an instance or a port in database units
proc object_center {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The chain ends reached from a net, each a scan_out port or the SI pin of
# a scan flop, with the buffers passed on the way
proc scan_reach {net} {
  set found {}
  set stack [list [list $net {}]]
  while {[llength $stack] > 0} {
    set stack [lassign $stack entry]
    lassign $entry net path
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port $bterm $path]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $iterm $path]
      } elseif {[scan_passes $inst] && $inst ni $path} {
        set output [cell_output $inst]
        if {$output ne "" && [$output getNet] ne "NULL"} {
          lappend stack [list [$output getNet] [concat $path [list $inst]]]
        }
      }
    }
  }
  return $found
}

# One chain from scan_in[index]: its flops in order, the net that feeds the
# first SI behind the last kept cell (port buffer), and the pin that takes
# the last QN toward scan_out, the first kept cell's input or the port
proc scan_chain {block index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_in\[$index\] is missing or open"
  }
  set net  [$port getNet]
  set head ""
  set tail ""
  set flops {}
  set seen [dict create]
  while {1} {
    set reach [scan_reach $net]
    if {[llength $reach] != 1} {
      error "chain $index forks or breaks after [llength $flops] flops ([llength $reach] ends)"
    }
    lassign [lindex $reach 0] kind end path
    if {$head eq ""} {
      set head $net
      foreach inst $path {
        if {[$inst isDoNotTouch]} {
          set head [[cell_output $inst] getNet]
        }
      }
    }
    if {$kind eq "port"} {
      if {[$end getName] ne "scan_out\[$index\]"} {
        error "chain $index leaves at [$end getName]"
      }
      set tail $end
      foreach inst [lreverse $path] {
        if {[$inst isDoNotTouch]} {
          set tail [cell_input $inst]
        }
      }
      break
    }
    set flop [$end getInst]
    if {[dict exists $seen $flop]} {
      error "chain $index loops at [$flop getName]"
    }
    dict set seen $flop 1
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "chain $index ends at [$flop getName], whose QN is open"
    }
  }
  dict create flops $flops head $head tail $tail
}

# The cell that drives a flop's clock pin: a leaf buffer or a clock gate
proc clock_leaf {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Early and late rising arrival at a clock pin, in ps
proc clock_window {pin corner} {
  with_output_to_variable text [list report_arrival -digits 3 -scene $corner $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  list $early $late
}

proc clock_arrival {pin corner} {
  lassign [clock_window $pin $corner] early late
  expr {($early + $late) / 2}
}

proc manhattan {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# SI pins fed by a scan flop of this level, behind any buffers: the shift
# hops inside the level, as against the chain heads fed from scan_in
proc scan_hop_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} break
      if {[string match SDFH* [[$driver getMaster] getName]]} {
        lappend pins [get_pins "[$inst getName]/SI"]
        break
      }
      if {![scan_passes $driver] || [cell_input $driver] eq ""} break
      set net [[cell_input $driver] getNet]
    }
  }
  return $pins
}
