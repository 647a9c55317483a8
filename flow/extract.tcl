# Parasitics come from OpenROAD's extractor on the written DEF, with the
# kit's rules and the technology LEF's via resistance. The router's own
# extraction read 8% more capacitance per net (up to 24%) and kept the
# platform's 2 ohm vias, so its slack was 99 ps worse to 54 ps better than
# sign-off's on the worst endpoints (physical design document, Timing in the
# flow and at sign-off).
# EXTRACTOR=router takes the router's own extraction in this session instead,
# as the flow did up to release 1.3, so that the two can be compared.
set extractor [expr {[info exists ::env(EXTRACTOR)] ? $::env(EXTRACTOR) : "openroad"}]
if {$extractor eq "router"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(BUILD_DIR)/$spef_name.spef
} elseif {$extractor eq "openroad"} {
  set rcx_lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
  foreach master $sram_masters {
    lappend rcx_lefs $sram_dir/lef/$master.lef
  }
  if {[info exists ::env(PARTITION_VIEWS)]} {
    lappend rcx_lefs $::env(PARTITION_VIEWS)/dmc_sw.lef
  }
  set ::env(RCX_LEFS) $rcx_lefs
  set ::env(RCX_DEF) $::env(BUILD_DIR)/${spef_name}_rcx.def
  set ::env(RCX_SPEF) $::env(BUILD_DIR)/$spef_name.spef
  write_def $::env(RCX_DEF)
  exec openroad -no_init -threads $::env(THREADS) -exit $::env(FLOW_DIR)/rcx.tcl > $::env(BUILD_DIR)/$spef_name.rcx.log 2>@1
  file delete $::env(RCX_DEF)
} else {
  error "EXTRACTOR must be openroad or router, not $extractor"
}

# the kit's rules are nominal, so each corner reads them scaled as sign-off
# takes them (slow wires 12% heavier, fast ones 12% lighter)
foreach corner $corners {
  set scaled $::env(BUILD_DIR)/${spef_name}_$corner.spef
  exec python3 $::env(FLOW_DIR)/spef_corners.py $::env(BUILD_DIR)/$spef_name.spef $scaled \
    [dict get $::env(EXTRACTION_SCALE) $corner]
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $scaled
}

# Port budgets count from the register nearest the mean clock arrival, which
# the constraints pick when they are read, so a session behind the clock tree
# reads them again on the extracted wires, and the parasitics once more for
# their loads. Read before the parasitics, they picked registers up to 85 ps
# off sign-off's at the top (physical design document, Timing in the flow and
# at sign-off).
if {[info exists ::clock_tree_built] && $::env(SDC) ne ""} {
  foreach sdc $::env(SDC) {
    read_sdc $sdc
  }
  foreach corner $corners {
    read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] \
      $::env(BUILD_DIR)/${spef_name}_$corner.spef
  }
}
