# one view a session: a timing model written with several corners loaded
# takes the slow corner's clock-to-output
set ::env(SDC) $::env(VIEW_SDC)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]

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
