source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}

# clk_pix comes down from the north edge on TopMetal1 between the straps
set clock_top [expr {[info exists ::env(MAX_CLOCK_ROUTING_LAYER)] ? $::env(MAX_CLOCK_ROUTING_LAYER) : $::env(MAX_ROUTING_LAYER)}]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$clock_top

# Metal2 is crowded by the cells' pins, so it keeps most of its room in reserve
foreach {layers adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}

global_route -congestion_report_file $::env(BUILD_DIR)/5_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -start_incremental
global_route -end_incremental

# fill cells only: decap cells break Metal1 spacing
filler_placement $::env(FILL_CELLS)
detailed_route -output_drc $::env(BUILD_DIR)/5_route_drc.rpt
repair_antennas
global_connect

check_placement
puts "setup [format %.3f [sta::worst_slack -max]] tns [format %.3f [sta::total_negative_slack -max]] hold [format %.3f [sta::worst_slack -min]]"

write_db $::env(BUILD_DIR)/5_route.odb
write_def $::env(BUILD_DIR)/5_route.def
