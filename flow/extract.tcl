# Parasitics come from OpenROAD's extractor on the written DEF, with the
# kit's rules and the technology LEF's via resistance. The router's own
# extraction read 8% more capacitance per net (up to 24%) and kept the
# platform's 2 ohm vias, so its slack was 99 ps worse to 54 ps better than
# sign-off's on the worst endpoints (physical design document, Timing in the
# flow and at sign-off).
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

# the kit's rules are nominal, so each corner reads them scaled as sign-off
# takes them (slow wires 12% heavier, fast ones 12% lighter)
foreach corner $corners {
  set scaled $::env(BUILD_DIR)/${spef_name}_$corner.spef
  exec python3 $::env(FLOW_DIR)/spef_corners.py $::env(BUILD_DIR)/$spef_name.spef $scaled \
    [dict get $::env(EXTRACTION_SCALE) $corner]
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $scaled
}
