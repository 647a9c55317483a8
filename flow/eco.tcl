source $::env(FLOW_DIR)/load_built.tcl
file delete -force $::env(BUILD_DIR)/eco_needed
set rerun [string match *6_final.odb $::env(LOAD_DB)]
if {!$rerun} {
  file delete -force $::env(BUILD_DIR)/5_1_eco_drc.rpt $::env(BUILD_DIR)/eco_dropped \
    {*}[glob -nocomplain $::env(BUILD_DIR)/eco_*_\[0-9\].* $::env(BUILD_DIR)/eco_\[0-9\].*]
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

# SRAM inputs and clock pins above MACRO_INPUT_SLEW
set block [ord::get_db_block]
set slow_inputs 0
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
          && [get_property [sta::db_to_sta_pin $iterm] slew_max] > $::env(MACRO_INPUT_SLEW)} {
        incr slow_inputs
      }
    }
  }
}
incr limits $slow_inputs

# the top's routed clock tree against the partition's, over half a chain buffer
set balance_excess 0.0
if {[info exists ::env(PARTITION_VIEWS)]} {
  set growth 1.0
  set balance_apply 0
  set balance_estimate 0
  source $::env(FLOW_DIR)/balance.tcl
}
# leaf drivers of the routed clock tree that are early against its latest sink
set raise_apply 0
source $::env(FLOW_DIR)/clock_raise.tcl

puts "eco: setup [format %.3f $setup] hold [format %.3f $hold], $limits slew, load or fanout violations,\
  $violations router violations, $antennas antenna violations"

if {[file exists $::env(BUILD_DIR)/eco_dropped]} {
  puts "eco: the last round was dropped, the database before it stands"
} elseif {$setup < $::env(ECO_SETUP_TARGET) || $hold < $::env(ECO_HOLD_TARGET) || $limits > 0 || $violations > 0 || $antennas > 0 || $raise_count > 0
    || ([info exists ::env(PARTITION_VIEWS)] && $balance_excess > $::env(CLOCK_BALANCE_TOLERANCE))} {
  set file [open $::env(BUILD_DIR)/eco_needed w]
  puts $file "setup $setup hold $hold limits $limits violations $violations antennas $antennas clock $balance_excess early leaves $raise_count"
  close $file
  puts "eco: a fix follows"
} else {
  puts "eco: nothing to fix, the routed database stands"
}

report_clock_latency -include_internal_latency
report_checks -path_delay max -group_path_count 5 -fields {fanout} -digits 3 > $::env(BUILD_DIR)/6_final_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $::env(BUILD_DIR)/6_final_hold.rpt
puts "setup [format %.3f $setup] tns [format %.3f [sta::total_negative_slack -max]] hold [format %.3f $hold]"
