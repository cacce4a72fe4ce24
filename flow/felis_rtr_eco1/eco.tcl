# ============================================================================
# eco.tcl
# ECO 1: link state in STATUS, on the released top
# ============================================================================

set build    $::env(BUILD_DIR)
set released $::env(RELEASED_DIR)
set synth    $build/synth/synth.v
file mkdir $build/reports

source flow/felis_rtr/corners.tcl
read_db $released/final.odb
set ::clock_tree_built 1
read_sdc constraints/felis_rtr_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
source flow/dont_use.tcl
source flow/reports.tcl

# Shift paths keep their hold check, as in the released routing session
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set released_insts [dict create]
foreach inst [$block getInsts] {
  dict set released_insts [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc um {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# The nets of a signal's buffer tree from its port or driver net on; an
# inverter ends the search, so every net returned has the root's polarity
proc buffer_tree {net} {
  set nets [list $net]
  set todo [list $net]
  while {[llength $todo] > 0} {
    set todo [lassign $todo current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && $out ni $nets} {
        lappend nets $out
        lappend todo $out
      }
    }
  }
  return $nets
}

# The net of a signal's buffer tree with a sink nearest to a point. A port
# with a port buffer is met only behind that buffer.
proc nearest_tree_net {net point} {
  set best ""
  set candidates [buffer_tree $net]
  if {[llength $candidates] > 1 && [llength [$net getBTerms]] > 0} {
    set candidates [lrange $candidates 1 end]
  }
  foreach candidate $candidates {
    foreach iterm [$candidate getITerms] {
      if {![$iterm isInputSignal]} continue
      set d [distance [center_of [$iterm getInst]] $point]
      if {$best eq "" || $d < [lindex $best 0]} {
        set best [list $d $candidate]
      }
    }
  }
  if {$best eq ""} {
    return $net
  }
  lindex $best 1
}

# A port that the released top reads without a buffer (through an inverter
# alone) gets one buffer beside that inverter, so that no new gate meets the
# port itself
set port_buffers [dict create]

proc port_tree_net {port point} {
  global port_buffers
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  if {[llength [buffer_tree $net]] > 1} {
    return [nearest_tree_net $net $point]
  }
  if {![dict exists $port_buffers $port]} {
    set near $point
    foreach iterm [$net getITerms] {
      set near [center_of [$iterm getInst]]
    }
    set buffer [add_cell BUFx2_ASAP7_75t_L eco1_port_buffer_[dict size $port_buffers] $near]
    connect $buffer A $net
    dict set port_buffers $port [drive $buffer Y]
  }
  dict get $port_buffers $port
}

# The scan flop nearest to a point among those whose clock pin a leaf of
# the clock's tree drives
proc nearest_scan_flop {clock point} {
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || ![string match "clknet_leaf_*_$clock" [$net getName]]} continue
    set d [distance [center_of $inst] $point]
    if {$best eq "" || $d < [lindex $best 0]} {
      set best [list $d $inst]
    }
  }
  if {$best eq ""} {
    error "no scan flop on a leaf of $clock"
  }
  lindex $best 1
}

# The scan input that a net reaches through buffers, if any
proc next_scan_input {net} {
  set todo [list $net]
  set seen [list $net]
  while {[llength $todo] > 0} {
    set todo [lassign $todo current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[regexp {^(BUF|HB)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && $out ni $seen} {
          lappend seen $out
          lappend todo $out
        }
      }
    }
  }
  return ""
}

# The flops of a chain in shift order, from its scan_in port on
proc chain_flops {index} {
  set bterm [[ord::get_db_block] findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no scan_in port $index"
  }
  set net [$bterm getNet]
  set flops {}
  while {[set iterm [next_scan_input $net]] ne ""} {
    set inst [$iterm getInst]
    if {$inst in $flops} {
      error "chain $index runs in a loop at [$inst getName]"
    }
    lappend flops $inst
    set net [pin_net $inst QN]
  }
  return $flops
}

# ----------------------------------------------------------------------------
# New registers, named as the patched RTL's synthesis names them
# ----------------------------------------------------------------------------

set netlist [open $synth]
set text [read $netlist]
close $netlist

set core_flop  [dict create]
set first_flop [dict create]
set last_flop  [dict create]
foreach {match master name} [regexp -all -inline -line {^\s*(DFFHQNx\d_ASAP7_75t_S?L)\s+\\(\S+)\s+\(} $text] {
  set odb_name [string map {[ \\[ ] \\]} $name]
  if {[$block findInst $odb_name] ne "NULL"} continue
  if {[regexp {^u_ctrl\.link_up\[(\d)\]} $name -> bit]} {
    dict set core_flop $bit $odb_name
  } elseif {[regexp {^u_ctrl\.u_regs\.u_link_up_sync\.first_stage\[(\d)\]} $name -> bit]} {
    dict set first_flop $bit $odb_name
  } elseif {[regexp {^u_ctrl\.u_regs\.u_link_up_sync\.q\[(\d)\]} $name -> bit]} {
    dict set last_flop $bit $odb_name
  } else {
    error "the patched netlist has a register $name that the ECO does not make"
  }
}
foreach kind {core_flop first_flop last_flop} {
  if {[lsort [dict keys [set $kind]]] ne {0 1 2 3}} {
    error "$kind: expected bits 0 to 3, found [dict keys [set $kind]]"
  }
}

# ----------------------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------------------

# The global router follows every edit from here on, and the released nets
# that gain or lose a pin are routed again
global_route -start_incremental

set added    {}
set target   [dict create]
set new_nets {}
set touched  {}

proc add_cell {master name point} {
  global added target db block
  set cell [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "could not create $name ($master)"
  }
  lappend added $cell
  dict set target $name $point
  return $cell
}

proc add_net {name} {
  global new_nets
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "could not create net $name"
  }
  lappend new_nets $net
  return $net
}

proc connect {cell pin net} {
  global new_nets touched
  set iterm [$cell findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$cell getName] has no pin $pin"
  }
  $iterm connect $net
  if {$net ni $new_nets && $net ni $touched} {
    lappend touched $net
  }
}

# Output pin onto a new net of the cell's own name
proc drive {cell pin} {
  set net [add_net "[$cell getName]_$pin"]
  connect $cell $pin $net
  return $net
}

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

# The register block is where its read data registers stand, the core side
# of its crossings where the copy acknowledge stands. A branch enters the
# center at the inner edge of its pair, at the middle of their channel.
set read_data {}
for {set bit 0} {$bit < 6} {incr bit} {
  lappend read_data [find_inst "u_ctrl.u_regs.ahb_hrdata\\\[$bit\\\]\$_SDFFE_PP0P_"]
}
set register_block [center_of [lindex $read_data 2]]
set core_side      [center_of [find_inst "u_ctrl.u_shadow.copy_ack\$_SDFF_PP0_"]]
set sync_side      [center_of [find_inst "u_ctrl.u_regs.u_core_reset_sync.q\$_DFF_P_"]]

set links {xm xp ym yp}
set pair  {xm ym xp yp}
set mouth [dict create]
foreach {north south} $pair {
  set north_box [[find_inst u_port_$north] getBBox]
  set south_box [[find_inst u_port_$south] getBBox]
  set y [expr {([$north_box yMin] + [$south_box yMax]) / 2}]
  if {[$north_box xMin] < [[$block getDieArea] xMax] / 2} {
    set x [expr {[$north_box xMax] + [um 1.0]}]
  } else {
    set x [expr {[$north_box xMin] - [um 1.0]}]
  }
  dict set mouth $north [list $x $y]
  dict set mouth $south [list $x $y]
}

# ----------------------------------------------------------------------------
# Link taps and branches
# ----------------------------------------------------------------------------

# Each up bit is tapped by a buffer in the die-edge gap beside the port
# buffer of its pin, so that the port's stub keeps its load. The two taps of
# a link meet in one AND gate there, which drives the branch down or up the
# gap and along the plain channel of its pair; the channel has no rows, so
# the branch is buffered again only where it enters the center.
set link_state [dict create]
foreach link $links {
  set port [find_inst u_port_$link]
  set taps {}
  foreach pin {in_up out_up} {
    set net [pin_net $port $pin]
    set near ""
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $port} {
        set near [center_of [$iterm getInst]]
      }
    }
    if {$near eq ""} {
      error "the $link $pin net has no port buffer"
    }
    set tap [add_cell BUFx2_ASAP7_75t_L eco1_tap_${link}_$pin $near]
    connect $tap A $net
    lappend taps [drive $tap Y]
  }
  set gate [add_cell AND2x6_ASAP7_75t_L eco1_link_${link} $near]
  connect $gate A [lindex $taps 0]
  connect $gate B [lindex $taps 1]
  set branch [drive $gate Y]

  set entry [add_cell BUFx4_ASAP7_75t_L eco1_entry_${link} [dict get $mouth $link]]
  connect $entry A $branch
  dict set link_state $link [drive $entry Y]
}

# ----------------------------------------------------------------------------
# Core registers
# ----------------------------------------------------------------------------

# Loaded every cycle and cleared by the core reset, whose register's QN is
# the reset's complement
set core_reset_n [pin_net [find_inst "u_ctrl.u_reset.core_reset\$_DFF_P_"] QN]
set core_qn [dict create]
foreach link $links bit {0 1 2 3} {
  set name  [dict get $core_flop $bit]
  set clear [add_cell AND2x2_ASAP7_75t_L eco1_core_d_$bit $core_side]
  connect $clear A [dict get $link_state $link]
  connect $clear B $core_reset_n
  set flop [add_cell SDFHx1_ASAP7_75t_L $name $core_side]
  connect $flop D [drive $clear Y]
  dict set core_qn $bit [drive $flop QN]
}

# ----------------------------------------------------------------------------
# Synchronizers with a synchronous clear
# ----------------------------------------------------------------------------

set reset_net   [port_tree_net ahb_hresetn $sync_side]
set reset_inv   [add_cell INVx2_ASAP7_75t_L eco1_hresetn_n $sync_side]
connect $reset_inv A $reset_net
set hresetn_n   [drive $reset_inv Y]
set last_qn [dict create]
for {set bit 0} {$bit < 4} {incr bit} {
  set first_d [add_cell NOR2x1_ASAP7_75t_L eco1_sync_first_d_$bit $sync_side]
  connect $first_d A $hresetn_n
  connect $first_d B [dict get $core_qn $bit]
  set first [add_cell SDFHx1_ASAP7_75t_L [dict get $first_flop $bit] $sync_side]
  connect $first D [drive $first_d Y]
  set first_qn [drive $first QN]

  set last_d [add_cell NOR2x1_ASAP7_75t_L eco1_sync_last_d_$bit $sync_side]
  connect $last_d A $hresetn_n
  connect $last_d B $first_qn
  set last [add_cell SDFHx1_ASAP7_75t_L [dict get $last_flop $bit] $sync_side]
  connect $last D [drive $last_d Y]
  dict set last_qn $bit [drive $last QN]
}

# ----------------------------------------------------------------------------
# Read decode of ID and STATUS
# ----------------------------------------------------------------------------

# A read of ID or STATUS loads the read data in the idle data state: word
# address 0 or 2, word size, aligned, with the bus out of reset. The two
# addresses differ in bit 3 alone.
proc bus {port} {
  global register_block
  port_tree_net $port $register_block
}

set zeros_low [add_cell OR5x1_ASAP7_75t_L eco1_decode_zeros_0 $register_block]
foreach pin {A B C D E} port {ahb_haddr[0] ahb_haddr[1] ahb_haddr[2] ahb_haddr[4] ahb_haddr[5]} {
  connect $zeros_low $pin [bus $port]
}
set zeros_high [add_cell OR5x1_ASAP7_75t_L eco1_decode_zeros_1 $register_block]
foreach pin {A B C D E} port {ahb_haddr[6] ahb_haddr[7] ahb_haddr[8] ahb_haddr[9] ahb_haddr[10]} {
  connect $zeros_high $pin [bus $port]
}
set zeros_rest [add_cell OR4x1_ASAP7_75t_L eco1_decode_zeros_2 $register_block]
foreach pin {A B C D} port {ahb_haddr[11] ahb_hsize[2] ahb_hsize[0] ahb_hwrite} {
  connect $zeros_rest $pin [bus $port]
}
set zeros [add_cell NOR3x1_ASAP7_75t_L eco1_decode_zeros $register_block]
connect $zeros A [drive $zeros_low Y]
connect $zeros B [drive $zeros_high Y]
connect $zeros C [drive $zeros_rest Y]

set ones [add_cell AND5x1_ASAP7_75t_L eco1_decode_ones $register_block]
foreach pin {A B C D E} port {ahb_hresetn ahb_hsel ahb_htrans[1] ahb_hready ahb_hsize[1]} {
  connect $ones $pin [bus $port]
}

# The idle state is 0, so both state registers' QN are high in it
set read_load [add_cell AND4x1_ASAP7_75t_L eco1_decode_read $register_block]
connect $read_load A [drive $ones Y]
connect $read_load B [drive $zeros Y]
connect $read_load C [pin_net [find_inst "u_ctrl.u_regs.state\\\[0\\\]\$_SDFFE_PP0P_"] QN]
connect $read_load D [pin_net [find_inst "u_ctrl.u_regs.state\\\[1\\\]\$_SDFFE_PP0P_"] QN]
set read_load_net [drive $read_load Y]

set status_n [add_cell NAND2x1_ASAP7_75t_L eco1_decode_status_n $register_block]
connect $status_n A $read_load_net
connect $status_n B [bus ahb_haddr\[3\]]
set status_n_net [drive $status_n Y]

# ----------------------------------------------------------------------------
# Read data
# ----------------------------------------------------------------------------

# The released STATUS read loads bits 5:2 with 0, so each takes an OR gate
# between its released logic and its register, which adds the
# synchronizer's last stage on a read of STATUS.
proc insert_before_d {flop master name} {
  global register_block
  set old [pin_net $flop D]
  [$flop findITerm D] disconnect
  set gate [add_cell $master $name $register_block]
  connect $gate A $old
  connect $flop D [drive $gate Y]
  return $gate
}

for {set bit 0} {$bit < 4} {incr bit} {
  set term [add_cell NOR2x1_ASAP7_75t_L eco1_read_link_$bit $register_block]
  connect $term A $status_n_net
  connect $term B [dict get $last_qn $bit]
  set merge [insert_before_d [lindex $read_data [expr {$bit + 2}]] OR2x2_ASAP7_75t_L eco1_read_status_[expr {$bit + 2}]]
  connect $merge B [drive $term Y]
}

# ID's bits 0 and 1 change on every path into their registers, and the
# released logic of these bits also holds the synthesis's own choice where
# the RTL reads past the end of the counter snapshot. Both registers
# therefore take their whole fan-in cone from the patched RTL's synthesis
# (scripts/eco_cone.py), down to registers and ports, and the released
# cone, which then drives nothing, is removed.
source $build/cones.tcl
set cone_cells [dict create]
set cone_nets  [dict create]
set released_d {}

proc cone_net {register net} {
  global cones cone_nets register_block block
  if {[dict exists $cone_nets $net]} {
    return [dict get $cone_nets $net]
  }
  set stops [dict get $cones $register stops]
  if {[dict exists $stops $net]} {
    set stop [dict get $stops $net]
    switch [lindex $stop 0] {
      register {
        set odb_name [string map {[ \\[ ] \\]} [lindex $stop 1]]
        set db_net [pin_net [find_inst $odb_name] [lindex $stop 2]]
      }
      port {
        set db_net [port_tree_net [lindex $stop 1] $register_block]
      }
      default {
        error "the cone of $register stops at [lindex $stop 0] [lindex $stop 1], which the ECO does not connect"
      }
    }
  } else {
    set db_net [add_net "eco1_cone_net[dict size $cone_nets]"]
  }
  dict set cone_nets $net $db_net
  return $db_net
}

foreach register [dict keys $cones] {
  dict for {name gate} [dict get $cones $register gates] {
    if {[dict exists $cone_cells $name]} continue
    lassign $gate master pins
    set cell [add_cell $master "eco1_cone[string trim $name _]" $register_block]
    dict set cone_cells $name $cell
    dict for {pin net} $pins {
      connect $cell $pin [cone_net $register $net]
    }
  }
  set odb_name [string map {[ \\[ ] \\]} $register]
  set flop [find_inst $odb_name]
  lappend released_d [pin_net $flop D]
  [$flop findITerm D] disconnect
  connect $flop D [cone_net $register [dict get $cones $register root]]
}
puts "Cone cells: [dict size $cone_cells]"

# Released gates that now drive nothing go, back to registers and ports
set swept {}
set destroyed {}
set todo $released_d
while {[llength $todo] > 0} {
  set todo [lassign $todo net]
  if {$net in $destroyed || [llength [$net getBTerms]] > 0} continue
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr sinks
    }
  }
  if {$sinks > 0 || $driver eq ""} continue
  set master [[$driver getMaster] getName]
  if {[$driver isBlock] || [regexp {^(SDFH|DFF|ICG|TAPCELL|FILLER)} $master]} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend swept [$driver getName]
  odb::dbInst_destroy $driver
  set touched [lsearch -all -inline -not -exact $touched $net]
  lappend destroyed $net
  odb::dbNet_destroy $net
  foreach input $inputs {
    if {$input ni $touched && $input ni $new_nets} {
      lappend touched $input
    }
    lappend todo $input
  }
}
puts "Released cells removed: [llength $swept]"

puts "ECO cells: [llength $added]"

# ----------------------------------------------------------------------------
# Clocks and scan
# ----------------------------------------------------------------------------

# Each new flop hangs on the leaf net of its clock, and on the scan enable
# net, of the scan flop nearest to it. No clock buffer is added.
proc hang {flop clock} {
  global target
  set point [dict get $target [$flop getName]]
  set neighbor [nearest_scan_flop $clock $point]
  connect $flop CLK [pin_net $neighbor CLK]
  connect $flop SE [pin_net $neighbor SE]
  return $neighbor
}

# The flops go into a chain ahead of the chain's flop nearest to them, so
# that no chain ends on a new flop. Each core register joins one of the
# four clk_core chains, which keeps the chains' equal shares. The
# synchronizers join the clk_fabric chain in pairs, each first stage
# followed by its own last stage.
proc insert_in_chain {index flops} {
  global target
  set chain [chain_flops $index]
  set point [dict get $target [[lindex $flops 0] getName]]
  set best ""
  foreach inst $chain {
    set d [distance [center_of $inst] $point]
    if {$best eq "" || $d < [lindex $best 0]} {
      set best [list $d $inst]
    }
  }
  set next_flop [lindex $best 1]
  set net [pin_net $next_flop SI]
  [$next_flop findITerm SI] disconnect
  foreach flop $flops {
    connect $flop SI $net
    set net [pin_net $flop QN]
  }
  connect $next_flop SI $net
  puts "Chain $index: [llength $flops] flops ahead of [$next_flop getName], [llength $chain] before"
}

for {set bit 0} {$bit < 4} {incr bit} {
  set flop [find_inst [dict get $core_flop $bit]]
  hang $flop clk_core
  insert_in_chain [expr {16 + $bit}] [list $flop]
}

set fabric_flops {}
for {set bit 0} {$bit < 4} {incr bit} {
  foreach kind {first_flop last_flop} {
    set flop [find_inst [dict get [set $kind] $bit]]
    hang $flop clk_fabric
    lappend fabric_flops $flop
  }
}
insert_in_chain 20 $fabric_flops

# ----------------------------------------------------------------------------
# Placement on free sites
# ----------------------------------------------------------------------------

# The free sites of the routed layout are the fill cells' sites. Runs of
# abutting fill cells in a row are the free spaces, and each new cell takes
# the run nearest its place that is wide enough, widest cells first. The
# fill under it goes and every released cell stays where it is.
set row_orient [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set row_orient $y [$row getOrient]
}

set fill_rows [dict create]
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

proc free_runs {y} {
  global fill_rows
  set runs {}
  set run {}
  foreach fill [lsort -integer -index 0 [dict get $fill_rows $y]] {
    lassign $fill x1 x2 inst
    if {$run ne {} && [lindex $run 1] == $x1} {
      lset run 1 $x2
      lset run 2 [concat [lindex $run 2] [list $inst]]
    } else {
      if {$run ne {}} {
        lappend runs $run
      }
      set run [list $x1 $x2 [list $inst]]
    }
  }
  if {$run ne {}} {
    lappend runs $run
  }
  return $runs
}

proc place_on_fill {cell point} {
  global fill_rows row_orient
  set master [$cell getMaster]
  set width  [$master getWidth]
  set site   [[$master getSite] getWidth]
  lassign $point tx ty
  set best ""
  foreach y [dict keys $fill_rows] {
    if {abs($y - $ty) > [um 30.0]} continue
    foreach run [free_runs $y] {
      lassign $run x1 x2
      if {$x2 - $x1 < $width} continue
      set x [expr {min(max($tx - $width / 2, $x1), $x2 - $width)}]
      set x [expr {$x1 + (($x - $x1) / $site) * $site}]
      set cost [expr {abs($x + $width / 2 - $tx) + abs($y - $ty)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $x $y]
      }
    }
  }
  if {$best eq ""} {
    error "no free run for [$cell getName] within 30 um of its place"
  }
  lassign $best cost x y
  set kept {}
  foreach fill [dict get $fill_rows $y] {
    lassign $fill x1 x2 inst
    if {$x2 > $x && $x1 < $x + $width} {
      odb::dbInst_destroy $inst
    } else {
      lappend kept $fill
    }
  }
  dict set fill_rows $y $kept
  $cell setOrient [dict get $row_orient $y]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cost
}

proc place_cells {cells} {
  global target
  set order {}
  foreach cell $cells {
    lappend order [list [[$cell getMaster] getWidth] $cell]
  }
  set worst 0
  foreach entry [lsort -integer -decreasing -index 0 $order] {
    set cell [lindex $entry 1]
    set worst [expr {max($worst, [place_on_fill $cell [dict get $target [$cell getName]]])}]
  }
  puts [format "Placed %d cells, farthest %.1f um from its place" [llength $cells] [expr {double($worst) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

place_cells $added
global_connect
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
estimate_parasitics -global_routing
stage_reports $build eco_groute

# ----------------------------------------------------------------------------
# Hold on the new paths
# ----------------------------------------------------------------------------

# The scan inputs of the new flops sit next to their neighbours' outputs
# on one leaf of the tree, as in the released chains. Only real misses are
# repaired (a margin just under 0 leaves out the repair's padding of narrow
# released paths), with every released cell locked in place and
# untouchable. The buffers take free sites as the new cells did.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $released_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
    if {![string match FILLER* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_hold -0.001
set hold_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend hold_cells $inst
    dict set target [$inst getName] [center_of $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND} && $net ni $touched && $net ni $new_nets} {
        if {[dict exists $before [$net getName]]} {
          lappend touched $net
        }
      }
    }
  }
}
if {[llength $hold_cells] > 0} {
  place_cells $hold_cells
}
global_connect
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
set added [concat $added $hold_cells]
foreach inst $locked {
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Released cells unmoved
# ----------------------------------------------------------------------------

# The swept cells of the released cones are the only ones that may go
set moved 0
set removed 0
dict for {name place} $released_insts {
  if {[string match FILLER* $name]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {$name ni $swept} {
      puts "Removed: $name"
      incr removed
    }
    continue
  }
  if {[list [$inst getLocation] [$inst getOrient]] ne $place} {
    puts "Moved: $name"
    incr moved
  }
}
if {$moved > 0 || $removed > 0} {
  error "$moved released cells moved and $removed removed"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The incremental global route has taken the wires off the released nets
# that gained or lost a pin; the router completes them and the new nets on
# the released wiring.
set rerouted [llength $touched]
set report [open $build/reports/eco_nets.txt w]
foreach net $touched {
  puts $report [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $report

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

set_thread_count 8
detailed_route \
  -output_drc $build/reports/eco_route_drc.rpt \
  -droute_end_iter 64 \
  -or_seed 1 \
  -verbose 1

check_antennas -report_file $build/reports/eco_antenna.rpt

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db      $build/final.odb
write_def     $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build/final.v

set report [open $build/reports/eco_summary.txt w]
puts $report [format "cells_added    %d" [llength $added]]
puts $report [format "hold_buffers   %d" [llength $hold_cells]]
puts $report [format "nets_new       %d" [llength $new_nets]]
puts $report [format "nets_rerouted  %d" $rerouted]
puts $report [format "cells_moved    %d" $moved]
puts $report [format "cells_removed  %d" [llength $swept]]
foreach name $swept {
  puts $report "removed $name"
}
foreach cell $added {
  set box [$cell getBBox]
  puts $report [format "cell %-60s %-22s %8.3f %8.3f" [$cell getName] [[$cell getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $report
puts "ECO: [llength $added] cells added, [llength $hold_cells] of them hold buffers, $rerouted released nets routed again"

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
stage_reports $build eco_route
report_clock_skew -digits 1
