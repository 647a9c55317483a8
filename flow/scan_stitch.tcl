set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
set scan_family [string range $::env(SCAN_CELL) 0 [string last _ $::env(SCAN_CELL)]]

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set input [tree_input [$driver getInst]]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# the first stage of a synchronizer, by the wrapper's register name or by a
# source on another clock
proc synchronizer_input {inst clock} {
  if {[regexp $::env(SCAN_SYNC_FIRST_STAGE) [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return 0
  }
  set source [$driver getInst]
  if {[$source findITerm SCD] eq "NULL"} {
    return 0
  }
  return [expr {[clock_port [[$source findITerm CLK] getNet]] ne $clock}]
}

# a reset pin on a real reset net, not on a tie cell
proc has_reset {inst} {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  set net [$iterm getNet]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return 0
  }
  return [expr {![string match *tiehi* [[[$driver getInst] getMaster] getName]]}]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# scan flip-flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {![string match $scan_family* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set planned [dict create]
foreach {clock first count} $::env(SCAN_GROUPS) {
  dict set planned $clock [list $first $count]
}
foreach clock [dict keys $flops] {
  if {![dict exists $planned $clock]} {
    error "scan stitch: [llength [dict get $flops $clock]] scan flip-flops on clock '$clock', which has no chains"
  }
}

# flip-flops of a chain that may end it: a real reset, no synchronizer input
proc reset_positions {block order clock} {
  set positions {}
  for {set position 0} {$position < [llength $order]} {incr position} {
    set inst [$block findInst [lindex $order $position]]
    if {[has_reset $inst] && ![synchronizer_input $inst $clock]} {
      lappend positions $position
    }
  }
  return $positions
}

proc place_of {block name} {
  lassign [[$block findInst $name] getLocation] x y
  return [list $x $y]
}

# chains by location: strips of equal count from west to east, each walked
# north in rows of 20 um, alternately east and west
set chains {}
foreach {clock first count} $::env(SCAN_GROUPS) {
  set members [lsort -real -index 1 [dict get $flops $clock]]
  set total [llength $members]
  set orders {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set begin [expr {$chain * $total / $count}]
    set end [expr {($chain + 1) * $total / $count - 1}]
    set strip [lrange $members $begin $end]
    set keyed {}
    foreach member $strip {
      set band [expr {int([lindex $member 2] / 20.0)}]
      set along [expr {$band % 2 ? -[lindex $member 1] : [lindex $member 1]}]
      lappend keyed [list $band $along [lindex $member 0]]
    }
    set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
    set order [lmap item $keyed {lindex $item 2}]
    set last [lindex $order end]
    if {[llength $order] > 1 && [synchronizer_input [$block findInst $last] $clock]} {
      set order [linsert [lrange $order 0 end-1] 0 $last]
    }
    lappend orders $order
  }

  # The last flip-flop drives scan_out, which must be known once the resets
  # have been applied. A strip without a flip-flop that may end it trades its
  # last one for the nearest such flip-flop of a strip that keeps another.
  for {set chain 0} {$chain < $count} {incr chain} {
    set order [lindex $orders $chain]
    if {[reset_positions $block $order $clock] ne {}} {
      continue
    }
    lassign [place_of $block [lindex $order end]] x y
    set best {}
    set best_distance 1e18
    for {set other 0} {$other < $count} {incr other} {
      set positions [reset_positions $block [lindex $orders $other] $clock]
      if {$other == $chain || [llength $positions] < 2} {
        continue
      }
      foreach position $positions {
        lassign [place_of $block [lindex $orders $other $position]] x1 y1
        set distance [expr {abs($x1 - $x) + abs($y1 - $y)}]
        if {$distance < $best_distance} {
          set best [list $other $position]
          set best_distance $distance
        }
      }
    }
    if {$best eq {}} {
      error "scan stitch: no flip-flop with a reset for chain [expr {$first + $chain}] on $clock"
    }
    lassign $best other position
    set taken [lindex $orders $other $position]
    lset orders $other $position [lindex $order end]
    lset orders $chain end $taken
    puts "scan stitch: chain [expr {$first + $chain}] takes $taken from chain [expr {$first + $other}]"
  }

  # each chain ends on the flip-flop nearest its end that may end it
  for {set chain 0} {$chain < $count} {incr chain} {
    set order [lindex $orders $chain]
    set position [lindex [reset_positions $block $order $clock] end]
    set order [concat [lreplace $order $position $position] [list [lindex $order $position]]]
    lappend chains [list [expr {$first + $chain}] $clock $order]
  }
}

# wiring: scan_in to the first SCD, each Q to the next SCD, the last Q to
# scan_out through a buffer in place of the tie that held it low
foreach chain $chains {
  lassign $chain index clock order
  set previous [port_net $block "scan_in\[$index\]"]
  foreach name $order {
    set inst [$block findInst $name]
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_scan_q"]
      $q connect $net
    }
    set previous [$q getNet]
  }
  set out_net [port_net $block "scan_out\[$index\]"]
  set driver [driver_of $out_net]
  if {$driver ne "NULL"} {
    set old [$driver getInst]
    $driver disconnect
    set input [$old findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set tie_net [$input getNet]
      odb::dbInst_destroy $old
      if {[llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
      }
    } else {
      odb::dbInst_destroy $old
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  puts "scan stitch: chain $index on $clock, [llength $order] flip-flops"
}

# chain order for the shift simulation
proc write_scan_chains {chains} {
  set file [open $::env(BUILD_DIR)/scan_chains.json w]
  puts $file "\{\"domain\": \"$::env(SCAN_DOMAIN)\", \"cell\": \"$::env(SCAN_CELL)\", \"chains\": \["
  set separator ""
  foreach chain $chains {
    lassign $chain index clock order
    set names [join [lmap name $order {format "\"%s\"" [string map {\\ "" \" \\\"} $name]}] ", "]
    puts $file "$separator \{\"index\": $index, \"clock\": \"$clock\", \"scan_in\": \"scan_in\[$index\]\", \"scan_out\": \"scan_out\[$index\]\", \"flops\": \[$names\]\}"
    set separator ","
  }
  puts $file "\]\}"
  close $file
}
write_scan_chains $chains
