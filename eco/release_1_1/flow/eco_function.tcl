source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/settings_eco.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_CLOCK_ROUTING_LAYER)
foreach {layers adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach corner $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $::env(RELEASED_DIR)/6_final_$corner.spef
}
source $::env(ECO_PATCH)

# every signal net's pins, with each cell's master and place, so that a net
# whose pins changed in any way can be found after the edits
proc pin_record {block} {
  set record [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]@[$inst getLocation]/[$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set record [$net getName] [lsort $pins]
  }
  return $record
}

# the released layout as it stands
set released_insts [dict create]
foreach inst [$block getInsts] {
  dict set released_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set before [pin_record $block]
remove_fillers
global_route -start_incremental

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the net behind a port: the output of its input buffer where it has one
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco: no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# The database keeps the brackets of a flattened name escaped, as the
# netlist's escaped identifiers gave them, and so do the new names: unescaped,
# the netlist writer takes them for bits of a bus.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc new_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [db_name $name]]
  }
  return $net
}

# the output net of a new register or gate, which the released layout must not hold
set released_nets [dict create]
foreach net [$block getNets] {
  dict set released_nets [$net getName] 1
}
proc fresh_net {block name} {
  if {[dict exists $::released_nets [db_name $name]]} {
    error "eco: the released layout already holds a net $name"
  }
  return [new_net $block $name]
}

# constant pins are tied once the cells are placed
set tie_pins {}
proc connect_reference {block iterm reference} {
  lassign $reference kind name pin
  switch $kind {
    net {
      $iterm connect [new_net $block $name]
    }
    port {
      $iterm connect [port_net $block $name]
    }
    seq {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no instance $name in the released layout"
      }
      set source [$inst findITerm $pin]
      if {[$source getNet] eq "NULL"} {
        $source connect [odb::dbNet_create $block "${name}_$pin"]
      }
      $iterm connect [$source getNet]
    }
    const {
      lappend ::tie_pins [list $iterm $name]
    }
    default {
      error "eco: unknown reference $reference"
    }
  }
}

# removed registers
set sweep {}
foreach name $eco_removed_registers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no register $name in the released layout"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend sweep [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
}

# new cells of the copied cones
set added {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  lappend added $inst
}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set inst [$block findInst $name]
  foreach item $pins {
    lassign $item pin reference
    connect_reference $block [$inst findITerm $pin] $reference
  }
}

# new registers, as scan flip-flops of their drive strength
set scan_family [string range $::env(SCAN_CELL) 0 [string last _ $::env(SCAN_CELL)]]
set new_registers {}
foreach register $eco_added_registers {
  lassign $register name master_name q_net
  set master [$db findMaster $scan_family[lindex [split $master_name _] end]]
  set inst [odb::dbInst_create $block $master [db_name $name]]
  [$inst findITerm Q] connect [fresh_net $block $q_net]
  lappend added $inst
  lappend new_registers $inst
}

# new clock gates, where synthesis grouped new registers with released ones
set new_gates {}
foreach gate $eco_added_gates {
  lassign $gate name master_name gclk_net
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  [$inst findITerm GCLK] connect [fresh_net $block $gclk_net]
  lappend added $inst
  lappend new_gates $inst
}

# Inputs of new and changed registers and gates. A clock pin behind a new
# gate joins its gated clock at once; one on the clock port or a released
# gate waits for placement, to join a leaf of that tree.
set clock_roots [dict create]
foreach connection $eco_connections {
  lassign $connection name pin reference
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend sweep [[$iterm getNet] getName]
    $iterm disconnect
  }
  lassign $reference kind root root_pin
  if {$pin eq "CLK" && $kind ne "net"} {
    set root_net [expr {$kind eq "port" ? [[$block findBTerm $root] getNet] : [[[$block findInst $root] findITerm $root_pin] getNet]}]
    dict set clock_roots $name $root_net
    continue
  }
  connect_reference $block $iterm $reference
}
puts "eco: [llength $eco_removed_registers] registers and gates removed, [llength $new_registers] registers,\
  [llength $new_gates] clock gates and [llength $eco_cells] cone cells added"

# Scan chains: the released order without the removed registers, and each new
# register inserted where it adds the least wire. A chain still ends on its
# released last flip-flop, which has a real reset.
lassign $eco_scan scan_domain scan_cell
set chains {}
set chain_previous [dict create]
foreach chain $eco_chains {
  lassign $chain index clock scan_in scan_out flops
  set order {}
  set previous $scan_in
  foreach name $flops {
    dict set chain_previous $name $previous
    set previous $name
    if {[$block findInst $name] ne "NULL"} {
      lappend order $name
    }
  }
  lappend chains [list $index $clock $scan_in $scan_out $order]
}
# A scan data pin is rewired only where its predecessor changed; the pairs of
# the released chains keep their wires, buffers included.
set scan_rewired 0
proc rewire_chains {block chains} {
  foreach chain $chains {
    lassign $chain index clock scan_in scan_out order
    set previous $scan_in
    foreach name $order {
      if {![dict exists $::chain_previous $name] || [dict get $::chain_previous $name] ne $previous} {
        set scd [[$block findInst $name] findITerm SCD]
        if {[$scd getNet] ne "NULL"} {
          lappend ::sweep [[$scd getNet] getName]
          $scd disconnect
        }
        if {$previous eq $scan_in} {
          $scd connect [port_net $block $scan_in]
        } else {
          $scd connect [[[$block findInst $previous] findITerm Q] getNet]
        }
        dict set ::chain_previous $name $previous
        incr ::scan_rewired
      }
      set previous $name
    }
  }
}

rewire_chains $block $chains

# Dead logic: a net that no pin reads any more goes, with its antenna diodes
# and its driver, and the driver's inputs are looked at in turn.
set removed_cells {}
set swept_nets 0
while {[llength $sweep] > 0} {
  set net [$block findNet [lindex $sweep end]]
  set sweep [lrange $sweep 0 end-1]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set readers 0
  set diodes {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[[$iterm getInst] getMaster] getName] eq $::env(ANTENNA_DIODE)} {
      lappend diodes [$iterm getInst]
    } else {
      incr readers
    }
  }
  if {$readers > 0} {
    continue
  }
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst findITerm CLK] ne "NULL"} {
      continue
    }
    set live 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $net} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend sweep [[$input getNet] getName]
      }
    }
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
  }
  foreach diode $diodes {
    lappend removed_cells [$diode getName]
    odb::dbInst_destroy $diode
  }
  odb::dbNet_destroy $net
  incr swept_nets
}
puts "eco: [llength $removed_cells] dead cells and $swept_nets nets removed"

# Placement: each new cell starts at the mean place of the pins that it shares
# a net with, released pins fixed and new cells moving, over a few rounds. A
# start on a macro, or in a channel narrower than ECO_CHANNEL_MIN between two
# macros, moves to the free edge of that area where its neighbours lie, since
# the narrow channels carry the macros' own pins and wires and cells pushed
# into them crowd the router.
proc pin_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set moving [dict create]
foreach inst $added {
  dict set moving [$inst getName] 1
}
set fixed_pins [dict create]
set new_neighbours [dict create]
foreach inst $added {
  set name [$inst getName]
  set pins {}
  set cells {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial] || [llength [$net getITerms]] >= $::env(ECO_PLACE_MAX_PINS)} {
      continue
    }
    foreach other [$net getITerms] {
      set other_name [[$other getInst] getName]
      if {$other_name eq $name} {
        continue
      }
      if {[dict exists $moving $other_name]} {
        lappend cells $other_name
      } else {
        lappend pins [pin_place $other]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
  }
  dict set fixed_pins $name $pins
  dict set new_neighbours $name $cells
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set channel [expr {$::env(ECO_CHANNEL_MIN) * $dbu}]
set blocked $macros
foreach first $macros {
  lassign $first ax0 ay0 ax1 ay1
  foreach second $macros {
    lassign $second bx0 by0 bx1 by1
    if {$bx0 >= $ax1 && $bx0 - $ax1 < $channel && min($ay1, $by1) > max($ay0, $by0)} {
      lappend blocked [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
    }
    if {$by0 >= $ay1 && $by0 - $ay1 < $channel && min($ax1, $bx1) > max($ax0, $bx0)} {
      lappend blocked [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
    }
  }
}
proc blocked_at {blocked x y} {
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}
set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]]

# the neighbours' places: released pins, then the new cells as they stand
proc neighbour_places {name positions} {
  set places [dict get $::fixed_pins $name]
  foreach other [dict get $::new_neighbours $name] {
    if {[dict exists $positions $other]} {
      lappend places [dict get $positions $other]
    }
  }
  return $places
}
proc free_place {blocked core x y places} {
  if {![blocked_at $blocked $x $y]} {
    return [list $x $y]
  }
  set best [list $x $y]
  set best_cost 1e18
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    foreach candidate [list [list [expr {$x0 - 1}] $y] [list [expr {$x1 + 1}] $y] [list $x [expr {$y0 - 1}]] [list $x [expr {$y1 + 1}]]] {
      lassign $candidate cx cy
      if {$cx < [$core xMin] || $cx > [$core xMax] || $cy < [$core yMin] || $cy > [$core yMax]
          || [blocked_at $blocked $cx $cy]} {
        continue
      }
      set cost 0.0
      foreach place $places {
        lassign $place px py
        set cost [expr {$cost + abs($px - $cx) + abs($py - $cy)}]
      }
      if {$cost < $best_cost} {
        set best $candidate
        set best_cost $cost
      }
    }
  }
  return $best
}
set positions [dict create]
for {set round 0} {$round <= $::env(ECO_PLACE_ROUNDS)} {incr round} {
  set next [dict create]
  foreach inst $added {
    set name [$inst getName]
    set places [neighbour_places $name $positions]
    if {[llength $places] == 0} {
      dict set next $name $centre
      continue
    }
    set x 0.0
    set y 0.0
    foreach place $places {
      lassign $place px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set x [expr {$x / [llength $places]}]
    set y [expr {$y / [llength $places]}]
    foreach {pattern x0 y0 x1 y1} $::env(ECO_PLACE_REGIONS) {
      if {[string match $pattern $name]} {
        set x [expr {min(max($x, $x0 * $dbu), $x1 * $dbu)}]
        set y [expr {min(max($y, $y0 * $dbu), $y1 * $dbu)}]
      }
    }
    dict set next $name [free_place $blocked $core $x $y $places]
  }
  set positions $next
}
foreach inst $added {
  lassign [dict get $positions [$inst getName]] x y
  $inst setLocation [expr {int($x) - [[$inst getMaster] getWidth] / 2}] [expr {int($y) - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
proc lock_placed {block released_insts} {
  dict for {name record} $released_insts {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
lock_placed $block $released_insts
detailed_placement
proc restore_status {block released_insts} {
  dict for {name record} $released_insts {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED" && [lindex $record 2] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Constant pins share a tie cell within ECO_TIE_REACH of the first pin that
# it holds, up to ECO_TIE_LOADS pins, and the tie cells are placed last.
set ties {}
foreach item $tie_pins {
  lassign $item iterm value
  lassign [pin_place $iterm] x y
  set chosen ""
  foreach tie $ties {
    lassign $tie tie_inst tie_value tx ty loads
    if {$tie_value == $value && $loads < $::env(ECO_TIE_LOADS)
        && abs($tx - $x) + abs($ty - $y) <= $::env(ECO_TIE_REACH) * $dbu} {
      set chosen $tie_inst
      break
    }
  }
  lassign $::env([expr {$value ? "ECO_TIE_HIGH" : "ECO_TIE_LOW"}]) master output
  if {$chosen eq ""} {
    set chosen [odb::dbInst_create $block [$db findMaster $master] "eco_tie_[llength $ties]"]
    [$chosen findITerm $output] connect [odb::dbNet_create $block "eco_tie_net_[llength $ties]"]
    $chosen setLocation [expr {int($x)}] [expr {int($y)}]
    $chosen setPlacementStatus PLACED
    lappend ties [list $chosen $value $x $y 0]
    lappend added $chosen
    dict set moving [$chosen getName] 1
    dict set positions [$chosen getName] [list $x $y]
  }
  $iterm connect [[$chosen findITerm $output] getNet]
  set index [lsearch -index 0 $ties $chosen]
  lset ties $index 4 [expr {[lindex $ties $index 4] + 1}]
}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_tie_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $added {
  $inst setPlacementStatus PLACED
}
restore_status $block $released_insts
puts "eco: [llength $ties] tie cells for [llength $tie_pins] constant pins"
set displacement 0.0
foreach inst $added {
  lassign [dict get $positions [$inst getName]] x y
  lassign [$inst getLocation] lx ly
  set distance [expr {(abs($lx - $x) + abs($ly - $y)) / $dbu}]
  set displacement [expr {max($displacement, $distance)}]
}
puts "eco: [llength $added] cells placed, at most [format %.1f $displacement] um from where their nets pull them"

# A new gate drives its registers through a clock buffer placed among them,
# since the gate alone is too weak for the clock slew limit.
set gate_buffers {}
foreach gate $new_gates {
  set gclk [[$gate findITerm GCLK] getNet]
  set sinks {}
  set x 0.0
  set y 0.0
  foreach iterm [$gclk getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
      lassign [pin_place $iterm] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_CLOCK_BUFFER)] "[$gate getName]_buffer"]
  set net [odb::dbNet_create $block "[$gate getName]_buffered"]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $gclk
  [$buffer findITerm X] connect $net
  $gclk setSigType CLOCK
  $net setSigType CLOCK
  $buffer setLocation [expr {int($x / [llength $sinks])}] [expr {int($y / [llength $sinks])}]
  $buffer setPlacementStatus PLACED
  lappend gate_buffers $buffer
}
if {[llength $gate_buffers] > 0} {
  foreach inst $added {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  lock_placed $block $released_insts
  detailed_placement
  foreach inst $added {
    $inst setPlacementStatus PLACED
  }
  restore_status $block $released_insts
  lappend added {*}$gate_buffers
}
puts "eco: [llength $gate_buffers] clock buffers behind the new gates"

# Each new register's clock pin joins the leaf with the nearest sink under its
# own root (the clock port, or the clock gate that the synthesized netlist
# gives it) that has a load to spare.
proc clock_root {net depth} {
  for {set step 0} {$step < $depth} {incr step} {
    if {[llength [$net getBTerms]] > 0} {
      return $net
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|clkbuf)_} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}
proc sink_count {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || ![regexp {^sg13g2_(buf|clkbuf)_} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match $scan_family* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops > 0} {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend sinks [pin_place $iterm]
      }
    }
    lappend leaves [list $net [clock_root $net 64] $sinks]
  }
}
dict for {name root} $clock_roots {
  set inst [$block findInst $name]
  set root_net [clock_root $root 64]
  lassign [pin_place [$inst findITerm CLK]] x y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net leaf_root sinks
    if {$leaf_root ne $root_net || [sink_count $net] >= $::env(ECO_MAX_FANOUT)} {
      continue
    }
    foreach sink $sinks {
      lassign $sink lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "eco: no clock leaf with a load to spare for [$inst getName]"
  }

  # A new gate and the buffer behind it delay its registers by about as much
  # as ECO_GATE_LEVELS levels of the tree, so the gate joins the tree that
  # many levels above the leaf, on a net with a load to spare.
  if {[$inst findITerm GCLK] ne "NULL"} {
    set path [list $best]
    set upper $best
    for {set level 0} {$level < $::env(ECO_GATE_LEVELS)} {incr level} {
      set driver [driver_of $upper]
      if {$driver eq "" || ![regexp {^sg13g2_(buf|clkbuf)_} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set upper [[[$driver getInst] findITerm A] getNet]
      if {[llength [$upper getBTerms]] > 0} {
        break
      }
      lappend path $upper
    }
    foreach net [lreverse $path] {
      if {[sink_count $net] < $::env(ECO_MAX_FANOUT)} {
        set best $net
        break
      }
    }
    puts "eco: clock gate [$inst getName] on [$best getName]"
  }
  [$inst findITerm CLK] connect $best
}

# scan enable from the nearest released scan flip-flop's net with a load to spare
set enable_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $moving [$inst getName]] || ![string match $scan_family* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SCE] getNet]
  if {$net ne "NULL" && [lsearch -exact $enable_nets $net] < 0} {
    lappend enable_nets $net
  }
}
foreach inst $new_registers {
  lassign [pin_place [$inst findITerm SCE]] x y
  set best ""
  set best_distance 1e18
  foreach net $enable_nets {
    if {[sink_count $net] >= $::env(ECO_MAX_FANOUT)} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ne "SCE"} {
        continue
      }
      lassign [pin_place $iterm] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "eco: no scan enable net with a load to spare for [$inst getName]"
  }
  [$inst findITerm SCE] connect $best
}

proc place_of {block name} {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    return [pin_place [$inst findITerm Q]]
  }
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_registers] {
  set name [$inst getName]
  lassign [place_of $block $name] x y
  set best ""
  set best_cost 1e18
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    lassign [lindex $chains $chain] index clock scan_in scan_out order
    set previous $scan_in
    for {set position 0} {$position < [llength $order]} {incr position} {
      set following [lindex $order $position]
      lassign [place_of $block $previous] px py
      lassign [place_of $block $following] fx fy
      set cost [expr {abs($px - $x) + abs($py - $y) + abs($fx - $x) + abs($fy - $y) - abs($px - $fx) - abs($py - $fy)}]
      if {$cost < $best_cost} {
        set best [list $chain $position]
        set best_cost $cost
      }
      set previous $following
    }
  }
  lassign $best chain position
  lset chains $chain 4 [linsert [lindex $chains $chain 4] $position $name]
}

rewire_chains $block $chains
foreach chain $chains {
  puts "eco: chain [lindex $chain 0] holds [llength [lindex $chain 4]] flip-flops"
}
puts "eco: $scan_rewired scan data pins rewired"

write_db $::env(BUILD_DIR)/eco_placed.odb
write_def $::env(BUILD_DIR)/eco_placed.def

# Repairs reach only the changed logic: the released cells, and the released
# nets whose pins the change left alone, are held as they are.
# A released net that the router took a new way and that now misses its load
# or slew limit is repaired too.
proc limit_nets {} {
  set file $::env(BUILD_DIR)/eco_limits.rpt
  report_check_types -max_capacitance -max_slew -violators > $file
  set stream [open $file]
  set nets {}
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*(\S+/\S+)\s.*VIOLATED} $line -> pin_name]} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
      if {$pin ne ""} {
        lappend nets [get_full_name [get_nets -of_objects $pin]]
      }
    }
  }
  close $stream
  return $nets
}
proc hold_released {block released_insts before value} {
  dict for {name record} $released_insts {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch $value
    }
  }
  set free [expr {$value ? [limit_nets] : {}}]
  set record [pin_record $block]
  dict for {name pins} $record {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      set net [$block findNet $name]
      $net setDoNotTouch [expr {$value && [lsearch -exact $free [string map {\\ ""} $name]] < 0
                                && [lsearch -exact $free $name] < 0}]
    }
  }
  if {$value && [llength $free] > 0} {
    puts "eco: [llength $free] nets over their load or slew limit repaired: [lrange $free 0 4]"
  }
}
proc repair_changes {block released_insts before} {
  hold_released $block $released_insts $before 1
  lock_placed $block $released_insts
  repair_design -slew_margin [expr {100 * $::env(ECO_LIMIT_MARGIN)}] -cap_margin [expr {100 * $::env(ECO_LIMIT_MARGIN)}]
  repair_timing -setup -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
  detailed_placement
  restore_status $block $released_insts
  hold_released $block $released_insts $before 0
}

# only the nets whose pins changed in a round lose their wires and are routed
# again, then antennas, fill and the router's own repairs
proc drc_count {} {
  set file [open $::env(BUILD_DIR)/eco_function_drc.rpt]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}
proc route_changes {block round_before} {
  set count 0
  dict for {name pins} [pin_record $block] {
    if {![dict exists $round_before $name] || [dict get $round_before $name] ne $pins} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr count
    }
  }
  source $::env(FLOW_DIR)/clock_routing.tcl
  # The overflow left lies in a few channels between macros, where the
  # detailed router can still climb over them on Metal5.
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(BUILD_DIR)/eco_function_congestion.rpt
  repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_placement
  filler_placement $::env(FILL_CELLS)
  global_connect
  puts "eco: $count nets routed again"
  detailed_route -output_drc $::env(BUILD_DIR)/eco_function_drc.rpt
  for {set round 1} {$round <= 3 && ([check_antennas] > 0 || [drc_count] > 0)} {incr round} {
    remove_fillers
    repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_placement
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route -output_drc $::env(BUILD_DIR)/eco_function_drc.rpt
  }
  puts "eco: [check_antennas] antenna and [drc_count] router violations left"
  check_placement
}

# The released nets keep their extracted parasitics and the new ones are
# estimated from the placement; a net that gained a pin is estimated anew.
estimate_parasitics -placement
foreach corner $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $::env(RELEASED_DIR)/6_final_$corner.spef
}
repair_changes $block $released_insts $before
route_changes $block $before

# Repair rounds on the extracted wires follow while the changed logic misses
# timing; each reroutes only what it touched.
set spef_name eco_function
source $::env(FLOW_DIR)/extract.tcl
for {set round 1} {$round <= $::env(ECO_REPAIR_ROUNDS)
     && ([sta::worst_slack -max] < $::env(ECO_SETUP_MARGIN) || [sta::worst_slack -min] < 0
         || [sta::max_capacitance_check_slack_limit] < $::env(ECO_LIMIT_MARGIN)
         || [sta::max_slew_check_slack_limit] < $::env(ECO_LIMIT_MARGIN))} {incr round} {
  puts [format "eco: repair round %d from setup %.3f ns, hold %.3f ns" $round [sta::worst_slack -max] [sta::worst_slack -min]]
  set round_before [pin_record $block]
  remove_fillers
  global_route -start_incremental
  repair_changes $block $released_insts $before
  route_changes $block $round_before
  source $::env(FLOW_DIR)/extract.tcl
}

# what changed against the released layout
set moved 0
set resized {}
set created 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $released_insts $name]} {
    incr created
    continue
  }
  lassign [dict get $released_insts $name] master location status
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized $name
  }
  if {[$inst getLocation] ne $location} {
    incr moved
  }
}
set gone {}
dict for {name record} $released_insts {
  if {[$block findInst $name] eq "NULL" && ![string match sg13g2_fill_* [lindex $record 0]]} {
    lappend gone $name
  }
}
puts "eco: $created cells added, [llength $gone] removed, [llength $resized] resized, $moved moved"
set file [open $::env(BUILD_DIR)/frozen_except.toml w]
puts $file "# generated by flow/eco_function.tcl (make eco-route): the released cells that the change removes"
puts $file "\[frozen\]"
puts $file "except = \["
foreach name [lsort $gone] {
  puts $file "  \"[string map {\\ ""} $name]\","
}
puts $file "\]"
close $file
set file [open $::env(BUILD_DIR)/eco_function_cells.txt w]
foreach name [lsort $gone] {
  puts $file "removed $name"
}
foreach name [lsort $resized] {
  puts $file "resized $name"
}
close $file

# chain order for the shift simulation
set file [open $::env(BUILD_DIR)/scan_chains.json w]
puts $file "\{\"domain\": \"$scan_domain\", \"cell\": \"$scan_cell\", \"chains\": \["
set separator ""
foreach chain $chains {
  lassign $chain index clock scan_in scan_out order
  set names [join [lmap name $order {format "\"%s\"" [string map {\\ "" \" \\\"} $name]}] ", "]
  puts $file "$separator \{\"index\": $index, \"clock\": \"$clock\", \"scan_in\": \"$scan_in\", \"scan_out\": \"$scan_out\", \"flops\": \[$names\]\}"
  set separator ","
}
puts $file "\]\}"
close $file

write_db $::env(BUILD_DIR)/6_final.odb
write_def $::env(BUILD_DIR)/6_final.def
set spef_name 6_final
source $::env(FLOW_DIR)/extract.tcl
puts "setup [format %.3f [sta::worst_slack -max]] tns [format %.3f [sta::total_negative_slack -max]] hold [format %.3f [sta::worst_slack -min]]"
report_checks -path_delay max -group_path_count 5 -fields {fanout} -digits 3 > $::env(BUILD_DIR)/6_final_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $::env(BUILD_DIR)/6_final_hold.rpt
