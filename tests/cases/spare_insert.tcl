# ============================================================================
# spare_insert.tcl
# Spare-named cells added to a placed level for check inputs
# ============================================================================

# SPARE_FAULT adds one cell that the checks must refuse:
#   none      complete groups only
#   endpoint  a flop not named spare_* whose D is left open
#   open      one more spare flop whose D is left open
#   master    spare_g<NN>_dff of DFFHQNx2 instead of DFFHQNx1

set build  $::env(BUILD_DIR)
set groups $::env(SPARE_GROUPS)
set fault  $::env(SPARE_FAULT)
set clock  $::env(SPARE_CLOCK)

source flow/libraries.tcl
read_db $::env(SPARE_DB_IN)

set block [ord::get_db_block]
set db    [ord::get_db]

proc master {name} {
  set found [$::db findMaster ${name}_ASAP7_75t_L]
  if {$found eq "NULL"} {
    error "no master ${name}_ASAP7_75t_L"
  }
  return $found
}

# Clock net of the level's flops
set port [$block findBTerm $clock]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "no clock port $clock"
}
set clock_net [$port getNet]

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Groups already placed by the flow keep their numbers; the new ones follow
set first 0
set placed 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_g(\d\d)_} [$inst getName] -> number]} {
    incr placed
    set first [expr {max($first, [scan $number %d] + 1)}]
  }
}

set cells {
  tielo TIELOx1  tiehi TIEHIx1  inv0 INVx2  inv1 INVx2  nand0 NAND2xp5  nand1 NAND2xp5
  nor0 NOR2xp33  nor1 NOR2xp33  aoi22 AOI22xp5  oai22 OAI22xp5  xor2 XOR2xp5  buf BUFx4f
  dff DFFHQNx1
}

# Groups stand on a diagonal of the core; the legalizer then finds them rows
set core [$block getCoreArea]
set added {}

proc add_cell {name cell x y} {
  set inst [odb::dbInst_create $::block [master $cell] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

proc tie_inputs {inst low} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      $iterm connect $::clock_net
    } else {
      $iterm connect $low
    }
  }
}

for {set group 0} {$group < $groups} {incr group} {
  set tag [format g%02d [expr {$first + $group}]]
  set x [expr {[$core xMin] + ($group + 1) * [$core dx] / ($groups + 2)}]
  set y [expr {[$core yMin] + ($group + 1) * [$core dy] / ($groups + 2)}]
  set low  [odb::dbNet_create $block spare_${tag}_lo]
  set high [odb::dbNet_create $block spare_${tag}_hi]
  foreach {kind cell} $cells {
    set inst [add_cell spare_${tag}_$kind $cell $x $y]
    if {$kind eq "tielo"} {
      [$inst findITerm L] connect $low
    } elseif {$kind eq "tiehi"} {
      [$inst findITerm H] connect $high
    } else {
      tie_inputs $inst $low
    }
  }
}

# ----------------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------------

set x [expr {[$core xMin] + [$core dx] / 2}]
set y [expr {[$core yMin] + [$core dy] / 3}]
switch $fault {
  none {}
  endpoint {
    tie_inputs [add_cell extra_dff DFFHQNx1 $x $y] [odb::dbNet_create $block extra_open]
  }
  open {
    set tag [format g%02d [expr {$first + $groups}]]
    tie_inputs [add_cell spare_${tag}_dff DFFHQNx1 $x $y] [odb::dbNet_create $block spare_${tag}_open]
  }
  master {
    set tag [format g%02d [expr {$first + $groups}]]
    set low [odb::dbNet_create $block spare_${tag}_lo]
    [[add_cell spare_${tag}_tielo TIELOx1 $x $y] findITerm L] connect $low
    tie_inputs [add_cell spare_${tag}_dff DFFHQNx2 $x $y] $low
  }
  default {
    error "SPARE_FAULT is none, endpoint, open or master, not $fault"
  }
}

# ----------------------------------------------------------------------------
# Supplies and legal sites
# ----------------------------------------------------------------------------

global_connect

detailed_placement
foreach inst $added {
  $inst setPlacementStatus FIRM
}
check_placement

file mkdir $build
write_db $build/5_stitch.odb
write_def $build/5_stitch.def
puts "spare insert: [llength $added] cells added to $placed spare cells already placed, fault $fault"
