source $::env(FLOW_DIR)/load_built.tcl

# clock nets on the upper layers; at the top clk_pix comes down from the north
# edge on TopMetal1 between the straps
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_CLOCK_ROUTING_LAYER)

# Metal2 is crowded by the cells' pins, so it keeps most of its room in reserve
foreach {layers adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}

# the partition's abstract carries no antenna values, so every net that crosses
# its edge gets a diode beside the partition pin and beside each gate that the
# partition drives
if {[info exists ::env(PARTITION_INSTANCE)]} {
  source $::env(FLOW_DIR)/boundary_diodes.tcl
}

source $::env(FLOW_DIR)/clock_routing.tcl
global_route -congestion_report_file $::env(BUILD_DIR)/5_congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "global route: [slack_line]"

# antennas by the global route, then fill cells only: decap cells break
# Metal1 spacing
repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
check_placement
filler_placement $::env(FILL_CELLS)
global_connect

detailed_route -output_drc $::env(BUILD_DIR)/5_route_drc.rpt

# diodes for what the detailed route left, and another route around them
for {set round 1} {$round <= 2 && [check_antennas] > 0} {incr round} {
  antenna_round $::env(BUILD_DIR)/5_route_drc.rpt
}
check_antennas -report_file $::env(BUILD_DIR)/5_route_antenna.rpt

check_placement
estimate_parasitics -global_routing
puts [slack_line]

write_db $::env(BUILD_DIR)/5_route.odb
write_def $::env(BUILD_DIR)/5_route.def
