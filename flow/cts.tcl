source $::env(FLOW_DIR)/load.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach pattern $::env(DONT_TOUCH_CELLS) {
  set_dont_touch [get_cells -quiet $pattern]
}

# the kit's fanout limit of 8 binds the tree too, so clusters stay at 8 sinks
# or fewer; CTS_ARGS adds the options of a particular tree builder
set extra_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) {*}$extra_args
set_propagated_clock [all_clocks]

# port budgets count from the mean arrival of the built tree, so the
# constraints are read again
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
puts "setup [format %.3f [sta::worst_slack -max]] tns [format %.3f [sta::total_negative_slack -max]] hold [format %.3f [sta::worst_slack -min]]"
report_clock_skew
report_checks -path_delay max -group_path_count 5 -fields {fanout} -digits 3 > $::env(BUILD_DIR)/4_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $::env(BUILD_DIR)/4_cts_hold.rpt

write_db $::env(BUILD_DIR)/4_cts.odb
write_def $::env(BUILD_DIR)/4_cts.def
