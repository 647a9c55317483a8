# one view a session: a timing model written with several corners loaded
# takes the slow corner's clock-to-output
set ::env(SDC) $::env(VIEW_SDC)
# The constraint views read their files themselves: a mode's sources after
# the parasitics, so that the register that stands for the mean clock arrival
# is picked on routed wires, and a written file alone.
if {$::env(VIEW) in {sdc sdc_read}} {
  set ::env(SDC) {}
}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
if {$::env(SDC) ne ""} {
  set_propagated_clock [all_clocks]
}

set design $::env(DESIGN_NAME)
set out $::env(HANDOFF_DIR)

# abstract of the top
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}

# final netlist
if {$::env(VIEW) eq "netlist"} {
  write_verilog $out/$design.v
}

# nominal extraction, scaled for each corner as sign-off takes it
if {$::env(VIEW) eq "spef"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(BUILD_DIR)/$design.spef
  dict for {corner scale} $::env(EXTRACTION_SCALE) {
    exec python3 $::env(FLOW_DIR)/spef_corners.py $::env(BUILD_DIR)/$design.spef \
      $::env(BUILD_DIR)/${design}_$corner.spef $scale
  }
}

# timing model of one corner, on the parasitics that are handed over
if {$::env(VIEW) eq "lib"} {
  read_spef $::env(SPEF)
  write_timing_model -library_name [file rootname [file tail $::env(LIBRARY)]] $::env(LIBRARY)
}

# constraints of one mode as the timer holds them, with the port budgets
# counted from a register clock pin instead of the sign-off procedure
if {$::env(VIEW) eq "sdc"} {
  read_spef $::env(SPEF)
  foreach sdc $::env(VIEW_SDC) {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  write_sdc $::env(MODE_SDC)
}

# read-back of a written mode: no message, and written again unchanged
if {$::env(VIEW) eq "sdc_read"} {
  sta::redirect_string_begin
  read_sdc $::env(MODE_SDC)
  set messages [string trim [sta::redirect_string_end]]
  if {$messages ne ""} {
    error "[file tail $::env(MODE_SDC)] read back with messages:\n$messages"
  }
  set again $::env(BUILD_DIR)/[file tail $::env(MODE_SDC)]
  write_sdc $again
  if {[catch {exec cmp -s $::env(MODE_SDC) $again}]} {
    error "[file tail $::env(MODE_SDC)] differs once read back and written again ($again)"
  }
  puts "read back [file tail $::env(MODE_SDC)]: [llength [all_clocks]] clocks, no message, written again unchanged"
}
