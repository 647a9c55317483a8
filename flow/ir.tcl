# static drop of the top's rails from the supply taps, before sign-off; the
# partition counts as one load of PARTITION_POWER watts, and cells switch at
# IR_ACTIVITY, a vectorless bound well above the workload's
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_power_activity -global -activity $::env(IR_ACTIVITY)
set_power_activity -input -activity $::env(IR_ACTIVITY)
set_pdnsim_inst_power -inst $::env(PARTITION_INSTANCE) -power $::env(PARTITION_POWER)
report_power

set file [open $::env(BUILD_DIR)/supply_taps.json]
set taps [regexp -all -inline {"net": "(\w+)", "layer": "\w+", "x": ([\d.]+), "y": ([\d.]+)} [read $file]]
close $file
set nets [list $::env(POWER_NET) $::env(SWITCHED_POWER_NET) $::env(GROUND_NET)]
foreach net $nets {
  set volts [expr {$net eq $::env(GROUND_NET) ? 0.0 : $::env(SUPPLY_VOLTAGE)}]
  set sources $::env(BUILD_DIR)/ir_sources_$net.csv
  set file [open $sources w]
  foreach {match tap_net x y} $taps {
    if {$tap_net eq $net} {
      puts $file "$x, $y, [lindex $::env(PDN_TM1_WIDTHS) [lsearch $nets $net]], $volts"
    }
  }
  close $file
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $sources -voltage_file $::env(BUILD_DIR)/ir_$net.csv
}
