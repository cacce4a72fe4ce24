# ============================================================================
# pin_table.tcl
# Signal pins placed from the level's pin table
# ============================================================================

proc place_pin_table {path} {
  set block [ord::get_db_block]

  set table [open $path]
  gets $table
  set columns [split [gets $table] ,]
  if {$columns ne {port edge layer x y width height region}} {
    error "$path: columns are $columns"
  }
  set pins [dict create]
  while {[gets $table line] >= 0} {
    lassign [split $line ,] port edge layer x y width height region
    if {[dict exists $pins $port]} {
      error "$path: $port has two rows"
    }
    dict set pins $port [list $layer $x $y $width $height]
  }
  close $table

  # Every signal bterm has its row, and every row its bterm
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $pins [$bterm getName]]} {
      error "$path has no row for the pin [$bterm getName]"
    }
  }
  dict for {port pin} $pins {
    if {[$block findBTerm $port] eq "NULL"} {
      error "$path has a row for $port, which the netlist lacks"
    }
  }

  dict for {port pin} $pins {
    lassign $pin layer x y width height
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $height]
  }
  puts "Pins: [dict size $pins] placed from $path"
}
