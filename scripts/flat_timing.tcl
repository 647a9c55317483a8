set_thread_count $::env(THREADS)

# netlist and parasitics of one level from its routed DEF
if {$::env(FLAT_STEP) eq "export"} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
  write_verilog $::env(NETLIST_OUT)
  extract_parasitics -ext_model_file $::env(RULES)
  write_spef $::env(SPEF_OUT)
  exit
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}

# both levels linked into one design
read_verilog $::env(SW_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design -no_black_boxes $::env(TOP)]} {
  puts "FLAT error: a cell of the netlists is in no Liberty file"
  exit 1
}

proc read_parasitics {} {
  if {$::env(TOP_SPEF) ne ""} {
    read_spef $::env(TOP_SPEF)
    read_spef -path $::env(SW_INSTANCE) $::env(SW_SPEF)
  }
}
read_parasitics

# the port budgets count from the registers' mean arrival, which needs the tree
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# The SDC's set_load comes after the parasitics, and the timer takes a load
# set later only when the SPEF is read again.
read_parasitics

if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
  source $::env(EDIT)
}

if {[info exists ::env(FLAT_MEASURE)] && $::env(FLAT_MEASURE) ne ""} {
  source $::env(FLAT_MEASURE)
  exit
}

set setup_slack [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_slack [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
puts [format "FLAT setup %.4f %.4f hold %.4f %.4f" $setup_slack $setup_tns $hold_slack $hold_tns]

report_checks -path_delay max -group_path_count 5 -fields {slew capacitance input_pin} -digits 3 \
  > $::env(REPORT_DIR)/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance input_pin} -digits 3 \
  > $::env(REPORT_DIR)/hold_paths.rpt
