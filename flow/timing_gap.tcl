source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}

# parasitics: the flow's own extraction as the ECO stage takes it, or
# sign-off's SPEF of each corner, which sign-off has already scaled
if {[info exists ::env(SIGNOFF_PARASITICS)]} {
  set parasitics signoff
  foreach corner $corners {
    read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] \
      $::env(SIGNOFF_PARASITICS)/[dict get $cell_corners $corner].spef
  }
  # the constraints again on these wires, as flow/extract.tcl reads them
  foreach sdc $::env(SDC) {
    read_sdc $sdc
  }
  foreach corner $corners {
    read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] \
      $::env(SIGNOFF_PARASITICS)/[dict get $cell_corners $corner].spef
  }
} else {
  set parasitics [expr {[info exists ::env(EXTRACTOR)] ? $::env(EXTRACTOR) : "openroad"}]
  set spef_name gap_$parasitics
  source $::env(FLOW_DIR)/extract.tcl
  # each SPEF is some 140 MB and is read once
  file delete $::env(BUILD_DIR)/$spef_name.spef
  foreach corner $corners {
    file delete $::env(BUILD_DIR)/${spef_name}_$corner.spef
  }
}

# derates as the timer holds them once the SDC is read
write_sdc $::env(BUILD_DIR)/gap_$parasitics.sdc
set file [open $::env(BUILD_DIR)/gap_$parasitics.sdc]
set constraints [read $file]
close $file
file delete $::env(BUILD_DIR)/gap_$parasitics.sdc
set early [lindex [regexp -inline {set_timing_derate -early ([0-9.]+)} $constraints] 1]
set late [lindex [regexp -inline {set_timing_derate -late ([0-9.]+)} $constraints] 1]

# the worst path to each of sign-off's endpoints at the slow corner
set file [open $::env(GAP_ENDPOINTS)]
set endpoints [split [string trim [read $file]] \n]
close $file
set scope [expr {[llength $corners] > 1 ? [list -corner slow] : {}}]
set report [open $::env(BUILD_DIR)/$parasitics.rpt w]
puts $report "timing_gap parasitics $parasitics"
puts $report "timing_gap corner slow [dict get $cell_corners slow]"
puts $report "timing_gap derate early $early late $late"
set found 0
foreach name $endpoints {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    puts $report "timing_gap endpoint $name none"
    continue
  }
  puts $report "timing_gap endpoint $name"
  with_output_to_variable text [list report_checks -to $pin -path_delay max {*}$scope \
    -format full_clock_expanded -fields {input_pin} -digits 6]
  puts $report $text
  incr found
}
puts $report "timing_gap end [llength $endpoints]"
close $report
puts "timing gap: $parasitics parasitics, $found of [llength $endpoints] endpoints found"
