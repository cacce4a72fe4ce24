# ============================================================================
# power_split.tcl
# Power of a routed level with only its clocks toggling, by instance
# ============================================================================

# Every activity but the clocks' is set to zero, so that data nets stand
# still and a register's internal power is that of its clock pin. The rest
# of the split comes from sign-off's own table.

set start   [clock milliseconds]
set build   $::env(BUILD_DIR)
set layout  $::env(LAYOUT_DIR)
set level   $::env(LEVEL)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $build

proc elapsed {start} {
  format "%.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]
}

# ----------------------------------------------------------------------------
# Views, layout and parasitics
# ----------------------------------------------------------------------------

foreach file [list $layout/final.odb $layout/final.spef constraints/${level}_func.sdc] {
  if {![file readable $file]} {
    error "power_split: cannot read $file"
  }
}

# One corner, as the flow reads one corner a session, with the SPEF read
# into it
define_corners typical

set libs {}
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "power_split: [llength $found] typical views of ${group} ${vt}VT in $lib_dir, one expected"
    }
    lappend libs [lindex $found 0]
  }
}
lappend libs $lib_dir/fakeregfile_64x64.lib
if {[info exists ::env(BLOCK_LIBS)]} {
  foreach lib $::env(BLOCK_LIBS) {
    lappend libs $lib
  }
}
foreach lib $libs {
  if {![file readable $lib]} {
    error "power_split: cannot read the view $lib"
  }
  read_liberty -corner typical $lib
}

read_db $layout/final.odb
read_spef -corner typical $layout/final.spef

set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
puts "power_split: views, layout, parasitics and constraints read in [elapsed $start]"

# A driver whose net reaches no other pin has no wire to extract, so only
# drivers with loads count as unannotated
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set net [get_nets -of_objects [get_pins $name]]
  if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr unannotated
  }
}
if {$unannotated} {
  error "power_split: $unannotated drivers with loads have no parasitics in $layout/final.spef"
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# The clocks toggle at the SDC's periods. Every other pin, the inputs
# included, has zero activity, so no data net switches.
#
# A register's clock-pin power depends on the state of its other pins (the
# Liberty's when conditions on D, SE, SI and QN), which the duty gives. By
# default every pin has the duty of 0.5. With DUTY_FILE, sign-off's
# activity of the workload, each pin off the clock network takes the
# workload's duty instead, still with zero activity; a clock gate then also
# passes its clock by its enable's duty.
set duty_file [expr {[info exists ::env(DUTY_FILE)] ? $::env(DUTY_FILE) : ""}]
if {$duty_file eq ""} {
  set_power_activity -global -activity 0
} else {
  set duties [dict create]
  set file [open $duty_file]
  while {[gets $file line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{\S+ (\S+)\}$} $line -> name duty]} {
      dict set duties [string map {\\ {}} $name] $duty
    }
  }
  close $file
  if {![dict size $duties]} {
    error "power_split: $duty_file gives no pin's duty"
  }
  set set_pins 0
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} continue
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[dict exists $duties $name]} {
      set_power_activity -pins $pin -activity 0 -duty [dict get $duties $name]
      incr set_pins
    }
  }
  foreach port [all_inputs -no_clocks] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[dict exists $duties $name]} {
      set_power_activity -input_ports $port -activity 0 -duty [dict get $duties $name]
      incr set_pins
    }
  }
  puts "power_split: workload duties of $set_pins pins and ports from $duty_file"
}
set_power_activity -input -activity 0

# The clock table also names what the session read, for the split's tables
set clocks [open $build/clocks.tsv w]
foreach {what file} [list layout $layout/final.odb parasitics $layout/final.spef constraints constraints/${level}_func.sdc] {
  puts $clocks "# $what $file"
}
foreach lib $libs {
  puts $clocks "# liberty $lib"
}
puts $clocks "# duties [expr {$duty_file eq "" ? "0.5 for every pin" : $duty_file}]"
puts $clocks "clock\tperiod_ps\tsources"
foreach clock [all_clocks] {
  set sources [lmap port [get_property $clock sources] {get_full_name $port}]
  puts $clocks [join [list [get_name $clock] [get_property $clock period] [join $sources ,]] \t]
}
close $clocks

# ----------------------------------------------------------------------------
# Power by instance
# ----------------------------------------------------------------------------

set cells [get_cells *]
set expected [llength [[ord::get_db_block] getInsts]]
if {[llength $cells] != $expected} {
  error "power_split: the timer sees [llength $cells] instances and the database $expected"
}

report_power
with_output_to_variable text {report_power -instances $cells -digits 9 -format json}

# Names lose the escapes of their brackets, as in sign-off's table
set masters [dict create]
foreach cell $cells {
  dict set masters [string map {\\ {}} [get_full_name $cell]] [get_property $cell ref_name]
}
# The report gives each instance as a JSON object of one field a line
set table [open $build/clock_only.part w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set rows 0
set fields {}
foreach line [split $text \n] {
  if {[regexp {^\s*"(\w+)":\s*"(.*)",?\s*$} $line -> key value]
      || [regexp {^\s*"(\w+)":\s*([^\s,]+),?\s*$} $line -> key value]} {
    dict set fields $key $value
  }
  if {[dict exists $fields total]} {
    set name [string map {\\ {}} [dict get $fields name]]
    if {![dict exists $masters $name]} {
      error "power_split: the power report names $name, which is no instance"
    }
    puts $table [join [list $name [dict get $masters $name] [dict get $fields internal] \
      [dict get $fields switching] [dict get $fields leakage] [dict get $fields total]] \t]
    incr rows
    set fields {}
  }
}
close $table
if {$rows != [dict size $masters]} {
  error "power_split: the power report holds $rows instances of [dict size $masters]"
}
file rename -force $build/clock_only.part $build/clock_only.tsv

puts "power_split: $rows instances written to $build/clock_only.tsv"
puts "power_split: session [elapsed $start]"
