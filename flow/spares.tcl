# Spare clusters for metal-only fixes, made after the first global placement
# (spare_stage global) or once placement and its repair are done (repair), so
# that they stand near the logic as it will stay. Every spare input is tied
# low by a tie cell of its own cluster and outputs stay open. Each spare
# flip-flop hangs on its domain's clock and takes the reset and scan enable
# nets of the nearest flip-flop of its clock; made late, it enters that
# flip-flop's chain just ahead of it.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)
set spare_flop $::env(SCAN_CELL)
set scan_family [string range $spare_flop 0 [string last _ $spare_flop]]

# clock port above a clock pin, through the clock gates of synthesis
proc spare_clock_port {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [[$driver getInst] findITerm CLK] eq "NULL"} {
      return ""
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return ""
}

# flip-flops by clock, with their places, reset nets and roots; a flip-flop
# without a reset has its pin on a tie cell, which is no reset
set flops {}
set resets {}
foreach inst [$block getInsts] {
  if {![string match $scan_family* [[$inst getMaster] getName]] || [string match ${prefix}_* [$inst getName]]} {
    continue
  }
  set clock [spare_clock_port [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set reset [[$inst findITerm RESET_B] getNet]
  set root ""
  if {$reset ne "NULL"} {
    set root [buffer_root $reset]
    set source [driver_of $root]
    if {$source ne "NULL" && [string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} {
      set root ""
    } else {
      dict incr resets "$clock [$root getName]"
    }
  }
  dict lappend flops $clock [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst \
    [expr {$root eq "" ? "" : [$root getName]}]]
}

# each clock's reset is the tree on most of its flip-flops' reset pins
set reset_of {}
foreach clock $::env(SPARE_CLOCKS) {
  set best ""
  set most 0
  dict for {key count} $resets {
    lassign $key owner name
    if {$owner eq $clock && $count > $most} {
      set best $name
      set most $count
    }
  }
  if {$best eq ""} {
    error "spares: no reset net among the flip-flops on $clock"
  }
  dict set reset_of $clock $best
  puts "spares: flip-flops on $clock take reset $best ($most flip-flops)"
}

# the nearest flip-flop of a clock on the given reset tree
proc spare_neighbour {flops clock root x y} {
  set best ""
  set best_distance 1e18
  foreach flop [dict get $flops $clock] {
    lassign $flop fx fy inst flop_root
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$flop_root eq $root && $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}


# logic cells and keep-outs for the planner: macros with their halo, and at
# the top the partition with its halo and a channel beyond it
set plan_input $::env(BUILD_DIR)/spares_input.txt
set file [open $plan_input w]
set logic 0
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    if {[info exists ::env(PARTITION_INSTANCE)] && [$inst getName] eq $::env(PARTITION_INSTANCE)} {
      puts $file [format "exclude %.2f %.2f %.2f %.2f" [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
    set margin [expr {[$inst getName] eq [expr {[info exists ::env(PARTITION_INSTANCE)] ? $::env(PARTITION_INSTANCE) : ""}]
      ? $::env(PARTITION_HALO) + $::env(SPARE_GAP) : $halo}]
    puts $file [format "keepout %.2f %.2f %.2f %.2f" [expr {[$box xMin] / double($dbu) - $margin}] \
      [expr {[$box yMin] / double($dbu) - $margin}] [expr {[$box xMax] / double($dbu) + $margin}] \
      [expr {[$box yMax] / double($dbu) + $margin}]]
    continue
  }
  if {[$master getType] ne "CORE" || [string match sg13g2_fill* [$master getName]]
      || [string match sg13g2_decap* [$master getName]]} {
    continue
  }
  puts $file [format "cell %.2f %.2f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  incr logic
}

# the partition's pins, moved out past its keep-out and channel, where the
# top's buffers for them will stand
if {[info exists ::env(PARTITION_INSTANCE)]} {
  set partition [$block findInst $::env(PARTITION_INSTANCE)]
  set box [$partition getBBox]
  set push [expr {($::env(PARTITION_HALO) + $::env(SPARE_GAP) + 5) * $dbu}]
  foreach iterm [$partition getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
      0 { set x [expr {[$box xMin] - $push}] }
      1 { set x [expr {[$box xMax] + $push}] }
      2 { set y [expr {[$box yMin] - $push}] }
      3 { set y [expr {[$box yMax] + $push}] }
    }
    puts $file [format "cell %.2f %.2f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

# Where SPARE_SITES is set, every row counts as logic every 20 um, since
# timing-driven placement takes logic to places that the first placement left
# empty (the partition's strip north of its top SRAM row).
if {$::env(SPARE_SITES)} {
  set step [expr {20 * $dbu}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
      puts $file [format "site %.2f %.2f" [expr {$x / double($dbu)}] $y]
    }
  }
}

# every port has a buffer at its pin, and repair strings more from there
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    puts $file [format "cell %.2f %.2f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
close $file

set centres_file $::env(BUILD_DIR)/spares_centres.txt
puts [exec python3 $::env(FLOW_DIR)/spares.py $plan_input $centres_file --clusters $::env(SPARE_CLUSTERS) \
  --reach $::env(SPARE_REACH)]
set centres {}
set file [open $centres_file]
foreach line [split [string trim [read $file]] \n] {
  lappend centres $line
}
close $file

# clocks of each cluster's flip-flops: every clock with flip-flops within
# reach, so that each flip-flop has a spare of its own clock near it, or the
# first clock where none is
proc cluster_clocks {flops x y reach} {
  set found {}
  foreach clock $::env(SPARE_CLOCKS) {
    if {![dict exists $flops $clock]} {
      continue
    }
    foreach place [dict get $flops $clock] {
      if {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y) <= $reach} {
        lappend found $clock
        break
      }
    }
  }
  return [expr {$found eq {} ? [lrange $::env(SPARE_CLOCKS) 0 0] : $found}]
}

lassign $::env(SPARE_TIE) tie_name tie_pin
set tie_master [[ord::get_db] findMaster $tie_name]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# A cluster's cells stand in rows upward and to the right of its place (below),
# in a footprint as wide as a row's fill and as tall as its rows. Where that
# footprint met a keep-out, the legalizer spread the cluster along the rows
# left free: in release 1.5's dmc_sw (run 42) three clusters planned in the one
# row below the halo of the top SRAM row, which the capture registers share,
# spanned up to 68.6 um. So the footprint is moved, by the least distance, out
# of each macro's halo, of the three rows beyond it on the side of an SRAM's
# read pins, which its capture registers take (place.tcl), and into the core.
set footprint_width 0
set footprint_rows 1
set offset 0
set inputs 0
foreach {master_name count} $::env(SPARE_MIX) {
  set master [[ord::get_db] findMaster $master_name]
  set copies [expr {$master_name eq $spare_flop ? $count * [llength $::env(SPARE_CLOCKS)] : $count}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"
        && [$mterm getName] ni {CLK RESET_B SCE SCD}} {
      incr inputs $copies
    }
  }
  for {set index 0} {$index < $copies} {incr index} {
    set offset [expr {$offset + [$master getWidth]}]
    set footprint_width [expr {max($footprint_width, $offset)}]
    if {$offset > 24 * $dbu} {
      set offset 0
      incr footprint_rows
    }
  }
}
set offset [expr {$offset + ($inputs + $::env(SPARE_TIE_FANOUT) - 1) / $::env(SPARE_TIE_FANOUT) * [$tie_master getWidth]}]
set footprint_width [expr {max($footprint_width, $offset)}]
set footprint_height [expr {$footprint_rows * $row_height}]
set band [expr {3 * $row_height}]
set core [$block getCoreArea]
set cluster_keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set partition [expr {[info exists ::env(PARTITION_INSTANCE)] && [$inst getName] eq $::env(PARTITION_INSTANCE)}]
  set margin [expr {round(($partition ? $::env(PARTITION_HALO) + $::env(SPARE_GAP) : $halo) * $dbu)}]
  set below $margin
  set above $margin
  foreach iterm [$inst getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      set pin [$iterm getBBox]
      if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
        set below [expr {$margin + $band}]
      } else {
        set above [expr {$margin + $band}]
      }
    }
  }
  lappend cluster_keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $below}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $above}]]
}

# a place on a row: the nearest, or the next one down or up
proc footprint_row {y way} {
  global core row_height
  set rows [expr {($y - [$core yMin]) / double($row_height)}]
  set rows [expr {$way eq "down" ? floor($rows) : ($way eq "up" ? ceil($rows) : round($rows))}]
  return [expr {[$core yMin] + int($rows) * $row_height}]
}
# the footprint's lower left corner clear of the keep-outs and in the core
proc footprint_place {x y} {
  global footprint_width footprint_height cluster_keepouts core
  set y [footprint_row $y nearest]
  for {set round 0} {$round < 8} {incr round} {
    set x [expr {max([$core xMin], min($x, [$core xMax] - $footprint_width))}]
    set y [footprint_row [expr {max([$core yMin], min($y, [$core yMax] - $footprint_height))}] down]
    set hit ""
    foreach keepout $cluster_keepouts {
      lassign $keepout left bottom right top
      if {$x < $right && $x + $footprint_width > $left && $y < $top && $y + $footprint_height > $bottom} {
        set hit $keepout
        break
      }
    }
    if {$hit eq ""} {
      return [list $x $y]
    }
    lassign $hit left bottom right top
    set moves {}
    foreach {mx my} [list [expr {$left - $footprint_width}] $y $right $y $x [expr {$bottom - $footprint_height}] $x $top] {
      if {$mx >= [$core xMin] && $mx + $footprint_width <= [$core xMax]
          && $my >= [$core yMin] && $my + $footprint_height <= [$core yMax]} {
        lappend moves [list [expr {abs($mx - $x) + abs($my - $y)}] $mx $my]
      }
    }
    if {$moves eq {}} {
      break
    }
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x moved
    set y [footprint_row $moved [expr {$moved < $y ? "down" : "up"}]]
  }
  error "spares: no place clear of the keep-outs for a cluster near [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]"
}
set cluster 0
set made 0
set tied 0
set spare_flops {}
foreach centre $centres {
  lassign $centre cx cy
  set clocks [cluster_clocks $flops $cx $cy $::env(SPARE_REACH)]
  set tag [format "%s_%02d" $prefix $cluster]

  # cells side by side in rows from the centre, for the legalizer
  lassign [footprint_place [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]] x y
  set offset 0
  set row 0
  set inputs {}
  foreach {master_name count} $::env(SPARE_MIX) {
    set master [[ord::get_db] findMaster $master_name]
    regsub {^sg13g2_} $master_name {} short
    set copies [expr {$master_name eq $spare_flop ? $count * [llength $clocks] : $count}]
    for {set index 0} {$index < $copies} {incr index} {
      if {$master_name eq $spare_flop} {
        set clock [lindex $clocks [expr {$index / $count}]]
        set clock_net [[$block findBTerm $clock] getNet]
        set neighbour [spare_neighbour $flops $clock [dict get $reset_of $clock] $cx $cy]
        set enable_net [[$neighbour findITerm SCE] getNet]
      }
      set inst [odb::dbInst_create $block $master "${tag}_${short}_$index"]
      $inst setLocation [expr {$x + $offset}] [expr {$y + $row * $row_height}]
      $inst setPlacementStatus PLACED
      set offset [expr {$offset + [$master getWidth]}]
      if {$offset > 24 * $dbu} {
        set offset 0
        incr row
      }
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        set iterm [$inst findITerm [$mterm getName]]
        switch -- [$mterm getName] {
          CLK { $iterm connect $clock_net }
          RESET_B { }
          SCE { $iterm connect $enable_net }
          SCD { }
          default { lappend inputs $iterm }
        }
      }
      $inst setDoNotTouch [expr {$master_name ne $spare_flop}]
      if {$master_name eq $spare_flop} {
        lappend spare_flops [list $inst $clock $neighbour]
      }
      incr made
    }
  }

  # tie cells of the cluster, each holding at most SPARE_TIE_FANOUT inputs
  set ties [expr {([llength $inputs] + $::env(SPARE_TIE_FANOUT) - 1) / $::env(SPARE_TIE_FANOUT)}]
  for {set index 0} {$index < $ties} {incr index} {
    set tie [odb::dbInst_create $block $tie_master "${tag}_tie_$index"]
    set net [odb::dbNet_create $block "${tag}_tie_${index}_lo"]
    [$tie findITerm $tie_pin] connect $net
    set first [expr {$index * $::env(SPARE_TIE_FANOUT)}]
    foreach iterm [lrange $inputs $first [expr {$first + $::env(SPARE_TIE_FANOUT) - 1}]] {
      set inst [$iterm getInst]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm connect $net
      $inst setDoNotTouch $kept
      incr tied
    }
    $tie setLocation [expr {$x + $offset}] [expr {$y + $row * $row_height}]
    $tie setPlacementStatus PLACED
    set offset [expr {$offset + [$tie_master getWidth]}]
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    incr made
  }
  puts [format "spares: %s at %.1f %.1f (cells from %.1f %.1f), flip-flops on %s, %d inputs on %d ties" $tag $cx $cy \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [join $clocks " and "] [llength $inputs] $ties]
  incr cluster
}
puts "spares: $cluster clusters, $made cells, $tied inputs tied, for $logic logic cells"

# Made ahead of the scan stitch, the spares are legalized, fixed and stitched
# with the rest.
#
# Their resets wait until repair has built the reset trees, and then hang on
# a buffer of their own at each tree's root, so that the next repair gives the
# spares a tree of their own and leaves the others as they are. On the shared
# tree the spares cost 0.13 ns of recovery slack in dmc_sw at sign-off, and on
# the leaf nets of their nearest flip-flops the wires grew long.
proc spare_connect_resets {} {
  global spare_flops reset_of
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SPARE_RESET_BUFFER)]
  dict for {clock name} $reset_of {
    set root [$block findNet $name]
    set buffer [odb::dbInst_create $block $master "spare_reset_buffer_$clock"]
    set net [odb::dbNet_create $block "spare_reset_$clock"]
    [$buffer findITerm A] connect $root
    [$buffer findITerm X] connect $net
    set anchor [lindex [$root getITerms] 0]
    $buffer setLocation {*}[[$anchor getInst] getLocation]
    $buffer setPlacementStatus PLACED
    dict set reset_nets $clock $net
  }
  foreach item $spare_flops {
    lassign $item spare clock
    [$spare findITerm RESET_B] connect [dict get $reset_nets $clock]
  }
  puts "spares: [llength $spare_flops] flip-flop resets on buffers at the roots of the reset trees"
}
if {$spare_stage ne "repair"} {
  return
}

# legalized among the placed logic, then fixed for every later stage
detailed_placement
foreach inst [$block getInsts] {
  if {[string match ${prefix}_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Each spare flip-flop enters a chain just ahead of the nearest flip-flop of
# its clock whose chain has room below SCAN_CHAIN_MAX_LENGTH.
set chain_of {}
for {set index 0} {$index < [llength $chains]} {incr index} {
  foreach name [lindex $chains $index 2] {
    dict set chain_of $name $index
  }
}
foreach item $spare_flops {
  lassign $item spare clock
  lassign [$spare getLocation] x y
  set best ""
  set best_distance 1e18
  foreach flop [dict get $flops $clock] {
    lassign $flop fx fy inst
    set distance [expr {abs($fx * $dbu - $x) + abs($fy * $dbu - $y)}]
    if {$distance >= $best_distance || ![dict exists $chain_of [$inst getName]]} {
      continue
    }
    set index [dict get $chain_of [$inst getName]]
    if {[llength [lindex $chains $index 2]] < $::env(SCAN_CHAIN_MAX_LENGTH)} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "spares: no chain on $clock has room for [$spare getName]"
  }
  set index [dict get $chain_of [$best getName]]
  lassign [lindex $chains $index] chain chain_clock order
  set position [lsearch -exact $order [$best getName]]
  set scan_input [$best findITerm SCD]
  set previous [$scan_input getNet]
  $scan_input disconnect
  [$spare findITerm SCD] connect $previous
  set net [odb::dbNet_create $block "[$spare getName]_scan_q"]
  [$spare findITerm Q] connect $net
  $scan_input connect $net
  lset chains $index [list $chain $chain_clock [linsert $order $position [$spare getName]]]
  dict set chain_of [$spare getName] $index
}
write_scan_chains $chains
puts "spares: [llength $spare_flops] flip-flops stitched into the chains"
