source $::env(FLOW_DIR)/load.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach pattern $::env(DONT_TOUCH_CELLS) {
  set_dont_touch [get_cells -quiet $pattern]
}

# the root clock gate stands in the always-on channel right above the
# partition's clock pin, so that its output drops straight onto the pin
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
if {[info exists ::env(CLOCK_ROOT_CELL)]} {
  set gate [$block findInst $::env(CLOCK_ROOT_CELL)]
  set partition [$block findInst $::env(PARTITION_INSTANCE)]
  set pin [[$partition findITerm $::env(CLOCK_PORT)] getBBox]
  set floor [expr {[[$partition getBBox] yMax] + round($::env(PARTITION_HALO) * $dbu)}]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $floor && [$box xMin] <= [$pin xMin] && [$box xMax] >= [$pin xMax]
        && ($best eq "" || [$box yMin] < [[$best getBBox] yMin])} {
      set best $row
    }
  }
  set site [[$best getSite] getWidth]
  set x0 [[$best getBBox] xMin]
  set x [expr {$x0 + (([$pin xMin] + [$pin xMax]) / 2 - $x0) / $site * $site}]
  $gate setLocation $x [[$best getBBox] yMin]
  $gate setOrient [$best getOrient]
  $gate setPlacementStatus FIRM
  puts "clock root: [$gate getName] at [expr {$x / double($dbu)}] [expr {[[$best getBBox] yMin] / double($dbu)}]"
}

# first placement, for the order of the scan chains
global_placement -density $::env(PLACE_DENSITY)
if {$::env(SPARE_STAGE) eq "global"} {
  set spare_stage global
  source $::env(FLOW_DIR)/spares.tcl
}
source $::env(FLOW_DIR)/scan_stitch.tcl

# each SRAM's capture registers go beside its read data pins, on the side
# that the pins face; the read leaves no time for a wire
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
set capture {}
set scan_family [string range $::env(SCAN_CELL) 0 [string last _ $::env(SCAN_CELL)]]
foreach macro [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} {
    continue
  }
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
      set y [expr {[$box yMin] - $halo - 2 * $row_height}]
    } else {
      set y [expr {[$box yMax] + $halo}]
    }
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [string match $scan_family* [[$inst getMaster] getName]]} {
        $inst setLocation $x $y
        lappend capture $inst
      }
    }
  }
}
detailed_placement
foreach inst $capture {
  $inst setPlacementStatus FIRM
}
puts "capture registers: [llength $capture] placed at the SRAM read pins"
foreach inst [$block getInsts] {
  if {[string match $::env(SPARE_PREFIX)_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# timing-driven placement with the chains in place
global_placement -incremental -density $::env(PLACE_DENSITY) -timing_driven -routability_driven \
  -keep_resize_below_overflow 0
estimate_parasitics -placement

# every port gets a buffer of its own; scan_en and test_mode are held by case
# analysis in the functional constraints, and repair leaves such nets alone, so
# the case analysis is lifted while their buffers and trees are built
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports

# an output that a kept cell drives (the clamps in front of scan_out) gets no
# buffer from buffer_ports, so it gets one here, at its pin; the port keeps
# its net, which carries the port's name
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$port_buffers"]
  set inside [odb::dbNet_create $block "port_buffer_net_$port_buffers"]
  foreach iterm [$net getITerms] {
    set kept [[$iterm getInst] isDoNotTouch]
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $inside
    [$iterm getInst] setDoNotTouch $kept
  }
  [$buffer findITerm A] connect $inside
  [$buffer findITerm X] connect $net
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "port buffers behind kept cells: $port_buffers"
repair_design -slew_margin 10 -cap_margin 10
foreach sdc $::env(SDC) {
  read_sdc $sdc
}

# the timing-driven placer leaves far-flung gates on long late paths (such as
# the plane-store read multiplexer); repair moves and buffers them
foreach inst $capture {
  $inst setPlacementStatus PLACED
}
repair_timing -setup
detailed_placement
optimize_mirroring
if {$::env(SPARE_STAGE) eq "repair"} {
  # the capture registers hold their places at the read pins while the
  # spares are legalized round them
  foreach inst $capture {
    $inst setPlacementStatus FIRM
  }
  set spare_stage repair
  source $::env(FLOW_DIR)/spares.tcl
  foreach inst $capture {
    $inst setPlacementStatus PLACED
  }
}
spare_connect_resets
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_design_area
puts [slack_line]
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 20 -format end > $::env(BUILD_DIR)/3_place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout} -digits 3 > $::env(BUILD_DIR)/3_place_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $::env(BUILD_DIR)/3_place_hold.rpt

write_db $::env(BUILD_DIR)/3_place.odb
write_def $::env(BUILD_DIR)/3_place.def
