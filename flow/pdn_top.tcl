source $::env(FLOW_DIR)/load.tcl
set partition $::env(PARTITION_INSTANCE)

# supplies: cells and SRAMs of the top on VDD_AON, the partition on VDD_SW
add_global_connection -net $::env(POWER_NET) -pin_pattern {^VDD$} -power
add_global_connection -net $::env(GROUND_NET) -pin_pattern {^VSS$} -ground
add_global_connection -net $::env(POWER_NET) -pin_pattern {^VDD!$} -power
add_global_connection -net $::env(POWER_NET) -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net $::env(GROUND_NET) -pin_pattern {^VSS!$} -ground
add_global_connection -net $::env(SWITCHED_POWER_NET) -inst_pattern "^$partition\$" -pin_pattern "^$::env(SWITCHED_POWER_NET)\$" -power
add_global_connection -net $::env(GROUND_NET) -inst_pattern "^$partition\$" -pin_pattern "^$::env(GROUND_NET)\$" -ground
global_connect
set_voltage_domain -name CORE -power $::env(POWER_NET) -ground $::env(GROUND_NET) \
  -secondary_power $::env(SWITCHED_POWER_NET)

# TopMetal1 straps over the whole die, the three supplies interleaved, each at
# its own width; Metal5 stripes join the always-on straps across the always-on
# regions
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer Metal4 -width $::env(PDN_M4_WIDTH) -pitch $::env(PDN_M4_PITCH) \
  -offset [expr {$::env(PDN_M4_PITCH) / 4}]
add_pdn_stripe -grid top -layer Metal5 -width $::env(PDN_M5_WIDTH) -pitch $::env(PDN_M5_PITCH) \
  -offset [expr {$::env(PDN_M5_PITCH) / 4}] -nets [list $::env(POWER_NET) $::env(GROUND_NET)]
set step [expr {$::env(PDN_TM1_PITCH) / 3.0}]
foreach net [list $::env(POWER_NET) $::env(SWITCHED_POWER_NET) $::env(GROUND_NET)] width $::env(PDN_TM1_WIDTHS) index {0 1 2} {
  add_pdn_stripe -grid top -layer TopMetal1 -width $width -pitch $::env(PDN_TM1_PITCH) \
    -offset [expr {$::env(PDN_TM1_OFFSET) + $index * $step}] -extend_to_boundary -nets $net
}
add_pdn_connect -grid top -layers {Metal1 Metal4}
add_pdn_connect -grid top -layers {Metal4 Metal5}
add_pdn_connect -grid top -layers {Metal5 TopMetal1}

# SRAM supply pins run upright on Metal4 under the Metal5 stripes
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary -halo 0
add_pdn_connect -grid sram -layers {Metal4 Metal5}

# the partition's Metal5 supply pins under the VDD_SW and VSS straps
define_pdn_grid -name partition -macro -instances "^$partition\$" -grid_over_boundary -halo 0
add_pdn_connect -grid partition -layers {Metal5 TopMetal1}

pdngen
foreach net [list $::env(POWER_NET) $::env(SWITCHED_POWER_NET) $::env(GROUND_NET)] {
  check_power_grid -net $net
}

# supply taps on the nearest strap of each net, for the IR-drop sources
source $::env(BUILD_DIR)/floorplan_data.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set taps {}
foreach tap $floorplan_taps {
  lassign $tap net_name x edge
  set best ""
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      if {$best eq "" || abs($centre - $x) < abs($best - $x)} {
        set best $centre
      }
    }
  }
  set y [expr {$edge eq "north" ? [$die yMax] / double($dbu) - 5.0 : [$die yMin] / double($dbu) + 5.0}]
  lappend taps [format {{"net": "%s", "layer": "TopMetal1", "x": %.2f, "y": %.2f, "planned_x": %.2f}} $net_name $best $y $x]
  puts [format "supply tap: %-8s TopMetal1 %8.2f %8.2f (planned %.2f)" $net_name $best $y $x]
}
set file [open $::env(BUILD_DIR)/supply_taps.json w]
puts $file "\{\"taps\": \[\n  [join $taps ",\n  "]\n\]\}"
close $file

write_db $::env(BUILD_DIR)/2_pdn.odb
write_def $::env(BUILD_DIR)/2_pdn.def
