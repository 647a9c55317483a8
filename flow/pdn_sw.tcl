source $::env(FLOW_DIR)/load.tcl

# supplies of cells and SRAMs
add_global_connection -net $::env(POWER_NET) -pin_pattern {^VDD$} -power
add_global_connection -net $::env(GROUND_NET) -pin_pattern {^VSS$} -ground
add_global_connection -net $::env(POWER_NET) -pin_pattern {^VDD!$} -power
add_global_connection -net $::env(POWER_NET) -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net $::env(GROUND_NET) -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power $::env(POWER_NET) -ground $::env(GROUND_NET)

# rails, upright Metal4 straps, and Metal5 stripes that are the block's supply pins
define_pdn_grid -name block -voltage_domains CORE -pins Metal5 -starts_with POWER
add_pdn_stripe -grid block -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid block -layer Metal4 -width $::env(PDN_M4_WIDTH) -pitch $::env(PDN_M4_PITCH) \
  -offset [expr {$::env(PDN_M4_PITCH) / 4}]
add_pdn_stripe -grid block -layer Metal5 -width $::env(PDN_M5_WIDTH) -pitch $::env(PDN_M5_PITCH) \
  -offset [expr {$::env(PDN_M5_PITCH) / 4}] -extend_to_boundary
add_pdn_connect -grid block -layers {Metal1 Metal4}
add_pdn_connect -grid block -layers {Metal4 Metal5}

# the SRAMs' supply pins run upright on Metal4 under the Metal5 stripes
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary -halo 0
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen
check_power_grid -net $::env(POWER_NET)
check_power_grid -net $::env(GROUND_NET)

write_db $::env(BUILD_DIR)/2_pdn.odb
write_def $::env(BUILD_DIR)/2_pdn.def
