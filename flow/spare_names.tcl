# ============================================================================
# spare_names.tcl
# Spare cell names and masters
# ============================================================================

set spare_masters {
  tielo TIELOx1  tiehi TIEHIx1  inv INVx2  nand NAND2xp5  nor NOR2xp33
  aoi22 AOI22xp5  oai22 OAI22xp5  xor2 XOR2xp5  buf BUFx4f  dff DFFHQNx1
}

# Kind of a spare instance, from its leaf name and master; an error names
# a spare-named cell that is no spare
proc spare_kind {name master} {
  set leaf [lindex [split $name /] end]
  if {![regexp {^spare_g\d\d_(tielo|tiehi|inv[01]|nand[01]|nor[01]|aoi22|oai22|xor2|buf|dff)$} $leaf -> kind]} {
    error "$name carries the spare prefix but no spare_g<NN>_<kind> name"
  }
  regsub {^(inv|nand|nor)[01]$} $kind {\1} kind
  set family [dict get $::spare_masters $kind]
  if {![regexp "^${family}_ASAP7_75t_(L|SL|R)\$" $master]} {
    error "$name is a $master, not a $family spare"
  }
  return $kind
}

proc is_spare {name} {
  string match spare_* [lindex [split $name /] end]
}

# Endpoint names listed under check_setup's unconstrained endpoint warning
proc unconstrained_endpoints {text} {
  set names {}
  set listing 0
  foreach line [split $text \n] {
    if {[regexp {unconstrained endpoint} $line]} {
      set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
      lappend names $name
    } else {
      set listing 0
    }
  }
  return $names
}

# D pin of a spare flop, whatever hierarchy stands before it
proc spare_flop_pin {pin} {
  regexp {(^|/)spare_g\d\d_dff/D$} $pin
}
