source $::env(FLOW_DIR)/load.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_CLOCK_ROUTING_LAYER)
foreach pattern $::env(DONT_TOUCH_CELLS) {
  set_dont_touch [get_cells -quiet $pattern]
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# SRAM clock pins leave the clock net while the tree is built, because the tree
# builder would give them a tree of their own that splits near the root; each
# is hung on the register tree afterwards
set srams {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm A_CLK]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  $iterm disconnect
  lappend srams [list $inst [$net getName]]
}

# the tree builder refuses a sink that is kept, so spare flip-flops are kept
# again only once the tree stands
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match $::env(SPARE_PREFIX)_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    $inst setDoNotTouch 0
    lappend spare_flops $inst
  }
}

# the kit's fanout limit of 8 binds the tree too, so clusters stay at 8 sinks
# or fewer; CTS_ARGS adds the options of a particular tree builder
set extra_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr $::env(CTS_NDR) {*}$extra_args
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A tree net whose driver and sink lie on either side of a macro is routed
# round it, which in dmc_sw made one leaf net of 0.54 pF and a clock gate
# 0.3 ns late. A macro blocks a direction where it obstructs every layer of
# that direction on which clock wires may cross macros (CTS_CROSSING_LAYERS:
# the SRAMs' Metal4 stops upright wires, and TopMetal1 is the straps' own).
# Sinks that no L-shaped path reaches from their driver are moved.
set tech [ord::get_db_tech]
set obstacles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set covered {}
  foreach box [$master getObstructions] {
    lappend covered [[$box getTechLayer] getName]
  }
  set blocks {HORIZONTAL 1 VERTICAL 1}
  foreach name $::env(CTS_CROSSING_LAYERS) {
    if {$name ni $covered} {
      dict set blocks [[$tech findLayer $name] getDirection] 0
    }
  }
  set box [$inst getBBox]
  lappend obstacles [list [expr {[$box xMin] + $dbu}] [expr {[$box yMin] + $dbu}] \
    [expr {[$box xMax] - $dbu}] [expr {[$box yMax] - $dbu}] [dict get $blocks HORIZONTAL] [dict get $blocks VERTICAL]]
}
proc crosses {obstacles x0 y0 x1 y1} {
  foreach box $obstacles {
    lassign $box left bottom right top horizontal vertical
    if {$vertical && $x0 == $x1 && $left < $x0 && $x0 < $right && min($y0, $y1) < $top && max($y0, $y1) > $bottom} {
      return 1
    }
    if {$horizontal && $y0 == $y1 && $bottom < $y0 && $y0 < $top && min($x0, $x1) < $right && max($x0, $x1) > $left} {
      return 1
    }
  }
  return 0
}
proc blocked {obstacles x0 y0 x1 y1} {
  set first [expr {[crosses $obstacles $x0 $y0 $x1 $y0] || [crosses $obstacles $x1 $y0 $x1 $y1]}]
  set second [expr {[crosses $obstacles $x0 $y0 $x0 $y1] || [crosses $obstacles $x0 $y1 $x1 $y1]}]
  return [expr {$first && $second}]
}
proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# tree nets by the gate or port above them, with their driver's place and arrival
set tree_nets {}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {[$net getSigType] eq "CLOCK" && $driver ne "NULL"
      && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    lappend tree_nets [list $net [[buffer_root $net] getName] {*}[centre $driver] [pin_arrival $driver]]
  }
}

# each sink behind a macro moves to the nearest net of its own branch that
# reaches it freely, arrives within 0.1 ns of its own, has a load to spare and
# lies within two cluster diameters
set moved 0
set stranded 0
foreach item $tree_nets {
  lassign $item net source x0 y0 arrival
  foreach load [$net getITerms] {
    if {[$load isOutputSignal] || ![blocked $obstacles $x0 $y0 {*}[centre $load]]} {
      continue
    }
    lassign [centre $load] x y
    set best ""
    set best_distance 1e18
    foreach other $tree_nets {
      lassign $other candidate other_source x1 y1 other_arrival
      set distance [expr {abs($x1 - $x) + abs($y1 - $y)}]
      if {$candidate ne $net && $other_source eq $source && abs($other_arrival - $arrival) < 0.1
          && [llength [$candidate getITerms]] - 1 < $::env(CTS_MAX_FANOUT) && $distance < $best_distance
          && $distance < 2 * $::env(CTS_CLUSTER_DIAMETER) * $::dbu
          && ![blocked $obstacles $x1 $y1 $x $y]} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts "clock sink behind a macro: [[$load getInst] getName] on [$net getName] has no other net"
      incr stranded
      continue
    }
    $load disconnect
    $load connect $best
    incr moved
  }
}
puts "clock sinks behind macros: $moved moved to a net on their side, $stranded left"
estimate_parasitics -placement

# SRAM clocks on the register tree: each macro takes the tree net, upstream of
# its capture registers and inside its own clock's branch, that reaches it
# CTS_SRAM_EARLY before their mean arrival and still has a load to spare
set early $::env(CTS_SRAM_EARLY)
set sram_buffer_master [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)]
set hung {}
foreach item $srams {
  lassign $item sram branch
  set captures {}
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D"} {
        lappend captures [[$load getInst] findITerm CLK]
      }
    }
  }
  if {$captures eq {}} {
    error "cts: [$sram getName] has no capture registers"
  }
  set total 0.0
  foreach clock_pin $captures {
    set total [expr {$total + [pin_arrival $clock_pin]}]
  }
  set target [expr {$total / [llength $captures] - $early}]

  # nets from each capture register up to the macro's own clock net; nets
  # below a clock gate on the way are dropped, since the macro must not follow
  # the capture enable
  set candidates [dict create]
  foreach clock_pin $captures {
    set net [$clock_pin getNet]
    set path {}
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      set driver [driver_of $net]
      if {[$net getName] eq $branch} {
        dict set candidates $branch [expr {$driver eq "NULL" ? 0.0 : [pin_arrival $driver]}]
        foreach {name arrival} $path {
          dict set candidates $name $arrival
        }
        break
      }
      if {$driver eq "NULL"} {
        break
      }
      if {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        lappend path [$net getName] [pin_arrival $driver]
      } else {
        set path {}
      }
      set input [tree_input [$driver getInst]]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }

  # nearest arrival to the target among nets with a load to spare
  set best ""
  set best_error 1e9
  dict for {name arrival} $candidates {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] - 1 >= $::env(CTS_MAX_FANOUT)} {
      continue
    }
    set error [expr {abs($arrival - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq ""} {
    error "cts: no tree net with a spare load for [$sram getName]"
  }
  # a net that is still over 0.1 ns ahead feeds the macro through up to three
  # buffers in a row beside the net's driver
  set arrival [dict get $candidates [$best getName]]
  set clock_net $best
  set clock_pin [$sram findITerm A_CLK]
  $clock_pin connect $clock_net
  set driver [driver_of $best]
  set place [expr {$driver ne "NULL" ? [[$driver getInst] getLocation] : [list [[$sram getBBox] xMin] [[$sram getBBox] yMin]]}]
  for {set count 0} {$count < 3 && $target - $arrival > 0.1} {incr count} {
    set buffer [odb::dbInst_create $block $sram_buffer_master "sram_clock_buffer_[llength $hung]_$count"]
    set net [odb::dbNet_create $block "sram_clock_[llength $hung]_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    $clock_pin disconnect
    $clock_pin connect $net
    set clock_net $net
    estimate_parasitics -placement
    set arrival [pin_arrival $clock_pin]
  }
  lappend hung [list $sram $captures]
  puts [format "sram clock: %s on %s from %s through %d buffers, %.3f ns for a target of %.3f (captures %.3f)" \
    [$sram getName] [$clock_net getName] [$best getName] $count $arrival $target [expr {$target + $early}]]
}
detailed_placement
estimate_parasitics -placement
foreach item $hung {
  lassign $item sram captures
  set total 0.0
  foreach clock_pin $captures {
    set total [expr {$total + [pin_arrival $clock_pin]}]
  }
  puts [format "sram clock: %s at %.3f ns, captures %.3f ns" [$sram getName] \
    [pin_arrival [$sram findITerm A_CLK]] [expr {$total / [llength $captures]}]]
}

# The top's tree builder balances its registers to the partition's longest
# clock path, which its routed views give, while the top's own tree is still
# estimated and grows by CTS_ROUTE_GROWTH once routed; the ECO stage balances
# the routed tree again
if {[info exists ::env(PARTITION_VIEWS)]} {
  set growth [expr {1.0 + $::env(CTS_ROUTE_GROWTH)}]
  set balance_apply 1
  set balance_estimate 1
  source $::env(FLOW_DIR)/balance.tcl
}

foreach inst $spare_flops {
  $inst setDoNotTouch 1
}

# port budgets count from the mean arrival of the built tree, so the
# constraints are read again
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
estimate_parasitics -placement
repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
puts [slack_line]
report_clock_latency -include_internal_latency
report_clock_skew
report_checks -path_delay max -group_path_count 5 -fields {fanout} -digits 3 > $::env(BUILD_DIR)/4_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $::env(BUILD_DIR)/4_cts_hold.rpt

write_db $::env(BUILD_DIR)/4_cts.odb
write_def $::env(BUILD_DIR)/4_cts.def
