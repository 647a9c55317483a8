source $::env(FLOW_DIR)/load_built.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_CLOCK_ROUTING_LAYER)
set block [ord::get_db_block]
foreach corner $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $::env(BUILD_DIR)/eco_check_$corner.spef
}
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]

# a net keeps its wires unless a pin on it was added, removed or moved
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set places {}
    foreach iterm [$net getITerms] {
      lappend places [[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}

# repair on the extracted wires, then only the touched nets are routed again
set before [net_pins $block]
remove_fillers
global_route -start_incremental

# the top's trunk chain gives up what the routed tree runs late against the
# partition
if {[info exists ::env(PARTITION_VIEWS)]} {
  set growth 1.0
  set balance_apply 1
  set balance_estimate 0
  source $::env(FLOW_DIR)/balance.tcl
  set block [ord::get_db_block]
}
# The clock tree's cells stay where they are while new cells are legalized,
# so that the routed tree keeps its wires: in dmc_sw a trunk net that a moved
# leaf buffer had the router take again came out 0.32 ns later.
set clock_cells {}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {[$net getSigType] eq "CLOCK" && $driver ne "NULL" && [[$driver getInst] getPlacementStatus] eq "PLACED"} {
    lappend clock_cells [$driver getInst]
  }
}
foreach inst $clock_cells {
  $inst setPlacementStatus LOCKED
}

set raise_apply 1
source $::env(FLOW_DIR)/clock_raise.tcl
set block [ord::get_db_block]
# The reset trees stay as they are while loads and slews are repaired: in
# dmc_sw the repair strung the partition's reset net into a chain of dozens of
# buffers and lost 1.0 ns of recovery slack.
set reset_nets {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  while {$net ne "NULL" && ![dict exists $reset_nets [$net getName]]} {
    dict set reset_nets [$net getName] $net
    set next "NULL"
    set driver [driver_of $net]
    if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      set next [[[$driver getInst] findITerm A] getNet]
    }
    set net $next
  }
}
dict for {name net} $reset_nets {
  $net setDoNotTouch 1
}
repair_design -slew_margin [expr {100 * $::env(LIMIT_MARGIN)}] -cap_margin [expr {100 * $::env(LIMIT_MARGIN)}]
dict for {name net} $reset_nets {
  $net setDoNotTouch 0
}
puts "eco: [dict size $reset_nets] reset nets kept out of load and slew repair"

# An SRAM input whose slew comes from the weak gates ahead of it rather than
# from its own net gets a buffer beside the pin, since resizing the net's
# driver does not reach it; the SRAMs allow 0.595 ns at the slow corner.
set pin_buffer [[ord::get_db] findMaster $::env(MACRO_INPUT_BUFFER)]
set pin_buffers 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getSigType] eq "CLOCK"
        || [get_property [sta::db_to_sta_pin $iterm] slew_max] <= $::env(MACRO_INPUT_SLEW)} {
      continue
    }
    set buffer [odb::dbInst_create $block $pin_buffer "sram_input_buffer_$pin_buffers"]
    set pin_net [odb::dbNet_create $block "sram_input_net_$pin_buffers"]
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $pin_net
    set box [$iterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    incr pin_buffers
  }
}
puts "eco: $pin_buffers SRAM inputs buffered"

# An SRAM clock pin above MACRO_INPUT_SLEW gets a stronger driver. The tree
# hangs each macro's buffers beside the tree net that feeds them, so the last
# net can run far: at the top one reached 0.5957 ns against the macro's
# 0.5952. Those nets are routed again.
set clock_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set clock_drivers 0
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm A_CLK]
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]] || [$clock_pin getNet] eq "NULL"
      || [get_property [sta::db_to_sta_pin $clock_pin] slew_max] <= $::env(MACRO_INPUT_SLEW)} {
    continue
  }
  set driver [driver_of [$clock_pin getNet]]
  if {$driver eq "NULL" || [[$driver getInst] getMaster] eq $clock_master} {
    continue
  }
  set buffer [$driver getInst]
  $buffer swapMaster $clock_master
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict unset before [[$iterm getNet] getName]
    }
  }
  incr clock_drivers
}
puts "eco: $clock_drivers SRAM clock drivers made stronger"
repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
set rerouted 0
dict for {name places} [net_pins $block] {
  if {![dict exists $before $name] || [dict get $before $name] ne $places} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
source $::env(FLOW_DIR)/clock_routing.tcl
global_route -end_incremental
repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
global_connect
puts "eco: $rerouted nets routed again"

detailed_route -output_drc $::env(BUILD_DIR)/5_1_eco_drc.rpt

# diodes for what the route left, and another route until it is clean
proc drc_count {} {
  set file [open $::env(BUILD_DIR)/5_1_eco_drc.rpt]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}
for {set round 1} {$round <= 3 && ([check_antennas] > 0 || [drc_count] > 0)} {incr round} {
  antenna_round $::env(BUILD_DIR)/5_1_eco_drc.rpt
}
puts "eco: [check_antennas] antenna and [drc_count] router violations left"
check_placement
write_db $::env(BUILD_DIR)/eco_candidate.odb
write_def $::env(BUILD_DIR)/eco_candidate.def

set spef_name eco_candidate
source $::env(FLOW_DIR)/extract.tcl
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts "setup [format %.3f $setup] tns [format %.3f [sta::total_negative_slack -max]] hold [format %.3f $hold]"

# A round that leaves slack worse than it found it is dropped, and the
# database before it stands. Setup counts as worse once it falls below the
# flow's target from above it: in dmc_sw a third round that took out one
# slew miss took setup from +0.146 to +0.066 ns. A round before the last may leave a small hold
# miss, which the next round's hold repair takes: on the partition a round
# gained 0.14 ns of setup and left 26 ps of hold at one SRAM address pin,
# where the routed wire came out faster than the repair's estimate. A dropped
# round would only repeat itself, so no further round follows it.
set margin 0.005
set hold_margin [expr {$::env(ECO_ROUND) < $::env(ECO_ROUNDS) ? $::env(ECO_HOLD_ALLOWANCE) : $margin}]
if {$setup < min($setup_before, $::env(ECO_SETUP_TARGET)) - $margin || $hold < min($hold_before, 0.0) - $hold_margin} {
  puts [format "eco: round dropped, setup %.3f to %.3f ns, hold %.3f to %.3f ns" $setup_before $setup $hold_before $hold]
  report_checks -path_delay min -group_path_count 20 -format end > $::env(BUILD_DIR)/eco_dropped_hold.rpt
  report_checks -path_delay min -fields {slew capacitance input_pin} -format full_clock_expanded -digits 3 \
    >> $::env(BUILD_DIR)/eco_dropped_hold.rpt
  file delete {*}[glob $::env(BUILD_DIR)/eco_candidate*]
  close [open $::env(BUILD_DIR)/eco_dropped w]
} else {
  foreach suffix {.odb .def .spef} {
    file rename -force $::env(BUILD_DIR)/eco_candidate$suffix $::env(BUILD_DIR)/6_final$suffix
  }
  foreach corner $corners {
    file rename -force $::env(BUILD_DIR)/eco_candidate_$corner.spef $::env(BUILD_DIR)/6_final_$corner.spef
  }
  report_checks -path_delay max -group_path_count 5 -fields {fanout} -digits 3 > $::env(BUILD_DIR)/6_final_paths.rpt
  report_checks -path_delay min -group_path_count 5 -digits 3 > $::env(BUILD_DIR)/6_final_hold.rpt
}
