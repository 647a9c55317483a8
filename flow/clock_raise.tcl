# Routing grows the clock tree unevenly, by 0.07 to 0.56 ns at the top's
# registers against the tree's estimate, so the routed tree is evened out on
# extracted wires. A tree only gets later by buffers beside a driver, which
# add no wire, so every leaf driver whose earliest sink lies more than
# CLOCK_SPREAD before the latest sink of the clock gets buffers ahead of it
# until it is within. At the top the latest sink includes the partition's,
# from its pin arrival and its views. $raise_apply inserts them, and
# $raise_count counts the leaf drivers that are still too early.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
source $::env(FLOW_DIR)/clock_sinks.tcl
set block [ord::get_db_block]

# register and macro clock pins of the clock, by the driver of their net
set leaves [dict create]
set latest 0.0
foreach iterm [clock_sinks $block] {
  set latest [expr {max($latest, [pin_arrival $iterm])}]
  set driver [driver_of [$iterm getNet]]
  if {$driver ne "NULL"} {
    dict lappend leaves [$driver getInst] $iterm
  }
}
if {[info exists ::env(PARTITION_VIEWS)]} {
  set file [open $::env(PARTITION_VIEWS)/dmc_sw_latency.txt]
  set partition_latest [lindex [read $file] 5]
  close $file
  set partition_pin [[$block findInst $::env(PARTITION_INSTANCE)] findITerm $::env(CLOCK_PORT)]
  set latest [expr {max($latest, [pin_arrival $partition_pin] + $partition_latest)}]
}
set floor [expr {$latest - $::env(CLOCK_SPREAD)}]

proc raise_earliest {sinks} {
  set earliest 1e9
  foreach iterm $sinks {
    set earliest [expr {min($earliest, [pin_arrival $iterm])}]
  }
  return $earliest
}

set buffer_master [[ord::get_db] findMaster $::env(CLOCK_RAISE_BUFFER)]
set raise_count 0
set serial 0
set inserted 0
set raised {}

proc raise_insert {block master input serial_name} {
  upvar $serial_name serial
  while {[$block findInst "clock_raise_buffer_$serial"] ne "NULL"} {
    incr serial
  }
  set buffer [odb::dbInst_create $block $master "clock_raise_buffer_$serial"]
  set net [odb::dbNet_create $block "clock_raise_net_$serial"]
  $net setSigType CLOCK
  set above [$input getNet]
  $input disconnect
  [$buffer findITerm A] connect $above
  [$buffer findITerm X] connect $net
  $input connect $net
  $buffer setLocation {*}[[$input getInst] getLocation]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Where a few branches come out late, raising every early leaf driver took
# thousands of buffers in dmc_sw and left global routing overflowed. A tree
# buffer or clock gate whose whole subtree is early is therefore raised first,
# as one, from the root down, as far as its latest sink stays within the
# clock's latest. A subtree with a load that is neither a tree cell nor a
# sink (the partition's clock pin at the top) is left to the balance step.
set ::raise_sinks [dict create]
foreach iterm [clock_sinks $block] {
  dict set ::raise_sinks [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
}
set ::raise_memo [dict create]
proc raise_subtree {net} {
  set name [$net getName]
  if {[dict exists $::raise_memo $name]} {
    return [dict get $::raise_memo $name]
  }
  set found {}
  set fixed 0
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set inst [$load getInst]
    set key [$inst getName]/[[$load getMTerm] getName]
    set output "NULL"
    foreach pin {X GCLK} {
      set candidate [$inst findITerm $pin]
      if {$candidate ne "NULL" && [$candidate getNet] ne "NULL" && [[$candidate getNet] getSigType] eq "CLOCK"} {
        set output $candidate
      }
    }
    if {[dict exists $::raise_sinks $key]} {
      lappend found $load
    }
    if {$output ne "NULL"} {
      lassign [raise_subtree [$output getNet]] below below_fixed
      lappend found {*}$below
      set fixed [expr {$fixed || $below_fixed}]
    } elseif {![dict exists $::raise_sinks $key]} {
      set fixed 1
    }
  }
  dict set ::raise_memo $name [list $found $fixed]
  return [list $found $fixed]
}
proc raise_span {sinks} {
  set earliest 1e9
  set last 0.0
  foreach iterm $sinks {
    set arrival [pin_arrival $iterm]
    set earliest [expr {min($earliest, $arrival)}]
    set last [expr {max($last, $arrival)}]
  }
  return [list $earliest $last]
}
if {$raise_apply} {
  set nodes {}
  foreach net [$block getNets] {
    set driver [driver_of $net]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set input [tree_input $inst]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} {
      continue
    }
    lappend nodes [list [pin_arrival $input] $inst $net]
  }
  foreach item [lsort -real -index 0 $nodes] {
    lassign $item arrival inst net
    lassign [raise_subtree $net] sinks fixed
    if {$fixed || $sinks eq {}} {
      continue
    }
    lassign [raise_span $sinks] earliest last
    for {set count 0} {$count < $::env(CLOCK_RAISE_MAX) && $earliest < $floor && $last < $latest} {incr count} {
      set buffer [raise_insert $block $buffer_master [tree_input $inst] serial]
      lassign [raise_span $sinks] earliest last
      if {$last > $latest} {
        set input [tree_input $inst]
        set above [[$buffer findITerm A] getNet]
        set below [[$buffer findITerm X] getNet]
        $input disconnect
        $input connect $above
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $below
        lassign [raise_span $sinks] earliest last
        break
      }
      incr inserted
      lappend raised [list $buffer $inst]
    }
  }
}

dict for {driver sinks} $leaves {
  set earliest [raise_earliest $sinks]
  if {$earliest >= $floor} {
    continue
  }
  for {set count 0} {$raise_apply && $count < $::env(CLOCK_RAISE_MAX) && $earliest < $floor} {incr count} {
    set buffer [raise_insert $block $buffer_master [tree_input $driver] serial]
    incr inserted
    lappend raised [list $buffer $driver]
    set earliest [raise_earliest $sinks]
  }
}

# A buffer only raises its leaf if it stands beside the driver. Where the rows
# round the driver are full, the legalizer took it far off: in dmc_sw one
# landed 174 um away, across an SRAM, and its wires made that SRAM's clock
# 0.85 ns later, a hold miss of 0.27 ns. Such a buffer is taken out again.
set dropped 0
if {$raise_apply && $raised ne {}} {
  detailed_placement
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach item [lreverse $raised] {
    lassign $item buffer driver
    lassign [$buffer getLocation] bx by
    lassign [$driver getLocation] dx dy
    if {(abs($bx - $dx) + abs($by - $dy)) / double($dbu) <= $::env(CLOCK_RAISE_REACH)} {
      continue
    }
    set above [[$buffer findITerm A] getNet]
    set net [[$buffer findITerm X] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $above
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr dropped
    incr inserted -1
  }
}
dict for {driver sinks} $leaves {
  if {[raise_earliest $sinks] < $floor} {
    incr raise_count
  }
}
puts [format "clock raise: latest sink %.3f ns, floor %.3f ns, %d buffers inserted, %d taken out again, %d leaf drivers still early" \
  $latest $floor $inserted $dropped $raise_count]
set_timing_derate -early [expr {1.0 - $::env(TIMING_DERATE)}]
set_timing_derate -late [expr {1.0 + $::env(TIMING_DERATE)}]
