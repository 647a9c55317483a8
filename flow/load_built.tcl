# Stages after the clock tree time it propagated, and the port budgets count
# from its mean arrival, so the constraints are read again.
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
