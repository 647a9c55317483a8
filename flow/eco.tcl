source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
file delete -force $::env(BUILD_DIR)/eco_needed
set rerun [string match *6_final.odb $::env(LOAD_DB)]
if {!$rerun} {
  file delete -force $::env(BUILD_DIR)/5_1_eco_drc.rpt
}

# the routed database goes on unchanged unless a fix follows; it is written
# before the extraction, which drops the router's patches. A check after a
# round of fixes reads the database that the round wrote.
write_db $::env(BUILD_DIR)/6_final.odb
write_def $::env(BUILD_DIR)/6_final.def

# what the routed database still misses: slack on extracted wires, the
# router's last violations and antennas
set spef_name eco_check
source $::env(FLOW_DIR)/extract.tcl
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set file [open $::env(BUILD_DIR)/[expr {$rerun ? "5_1_eco_drc.rpt" : "5_route_drc.rpt"}]]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
set antennas [check_antennas]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]

# sign-off's own extraction can put a slew or load a little higher, so one
# within LIMIT_MARGIN of its limit counts too
if {[sta::max_slew_check_slack_limit] < $::env(LIMIT_MARGIN) || [sta::max_capacitance_check_slack_limit] < $::env(LIMIT_MARGIN)} {
  incr limits
}
puts "eco: setup [format %.3f $setup] hold [format %.3f $hold], $limits slew, load or fanout violations,\
  $violations router violations, $antennas antenna violations"

if {$setup < 0 || $hold < 0 || $limits > 0 || $violations > 0 || $antennas > 0} {
  set file [open $::env(BUILD_DIR)/eco_needed w]
  puts $file "setup $setup hold $hold limits $limits violations $violations antennas $antennas"
  close $file
  puts "eco: a fix follows"
} else {
  puts "eco: nothing to fix, the routed database stands"
}

report_clock_latency -include_internal_latency
report_checks -path_delay max -group_path_count 5 -fields {fanout} -digits 3 > $::env(BUILD_DIR)/6_final_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $::env(BUILD_DIR)/6_final_hold.rpt
puts "setup [format %.3f $setup] tns [format %.3f [sta::total_negative_slack -max]] hold [format %.3f $hold]"
