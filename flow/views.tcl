# one session a corner: with several corners loaded the written view of the
# fast corner takes the slow clock-to-output
set ::env(SDC) $::env(VIEW_SDC)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/dmc_sw.lef
} else {
  set spef_name views_$corner
  source $::env(FLOW_DIR)/extract.tcl
  write_timing_model -library_name dmc_sw_$corner $::env(VIEWS_DIR)/dmc_sw_$corner.lib
}

# mean clock arrival at the partition's registers and macros, without
# derates, so that the top can balance its own registers to it
if {$::env(VIEW) eq "lib" && $corner eq "slow"} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin is_register_clock]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  foreach pin [get_pins -hierarchical */A_CLK] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set total 0.0
  foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
  }
  set file [open $::env(VIEWS_DIR)/dmc_sw_latency.txt w]
  puts $file [format "mean %.4f min %.4f max %.4f sinks %d" [expr {$total / [llength $arrivals]}] \
    [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]]
  close $file
}
