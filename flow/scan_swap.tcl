# ============================================================================
# scan_swap.tcl
# Plain flops to muxed-D scan flops, by odb
# ============================================================================

# Every DFFHQNx<n> becomes the SDFHx<n> of its threshold, with the same name,
# place and nets. SE goes to scan_en. SI stays open until the chains are
# stitched after placement. Flops that the level's scan_exclude names
# (synchronizers) keep their plain cell and join no chain.

set build $::env(BUILD_DIR)

source flow/libraries.tcl
source flow/$::env(LEVEL)/scan.tcl
read_db $build/1_floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "no scan_en net"
}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set plain [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(S?L)$} [$plain getName] -> drive vt]} continue

  set name [$inst getName]
  set skip 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr kept
    continue
  }

  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient   [$inst getOrient]
  set status   [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_en
  $scan setLocation {*}$location
  $scan setOrient $orient
  $scan setPlacementStatus $status
  incr swapped
}

puts "Scan swap: $swapped flops to SDFH, $kept kept plain"
if {$swapped == 0} {
  error "no flop was swapped"
}

write_db  $build/2_scan.odb
write_def $build/2_scan.def
