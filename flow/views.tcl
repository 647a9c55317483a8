# one session a corner: with several corners loaded the written view of the
# fast corner takes the slow clock-to-output
set ::env(SDC) $::env(VIEW_SDC)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/dmc_sw.lef
} else {
  estimate_parasitics -placement
  write_timing_model -library_name dmc_sw_$corner $::env(VIEWS_DIR)/dmc_sw_$corner.lib
}
