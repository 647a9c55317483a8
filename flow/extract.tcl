# parasitics of the routed wires; the timer takes them from the written SPEF
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/$spef_name.spef

# the kit's rules are nominal, so each corner reads them scaled as sign-off
# takes them (slow wires 12% heavier, fast ones 12% lighter)
foreach corner $corners {
  set scaled $::env(BUILD_DIR)/${spef_name}_$corner.spef
  exec python3 $::env(FLOW_DIR)/spef_corners.py $::env(BUILD_DIR)/$spef_name.spef $scaled \
    [dict get $::env(EXTRACTION_SCALE) $corner]
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $scaled
}
