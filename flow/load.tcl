source $::env(FLOW_DIR)/$::env(SETTINGS)
source $::env(FLOW_DIR)/helpers.tcl
set_thread_count $::env(THREADS)

set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
# The layout is timed at the slow corner for setup and the fast one for hold; a
# view is written in a session with its one corner.
set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : $::env(TIMING_CORNERS)}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  read_liberty {*}$scope $platform_dir/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
  foreach master $sram_masters {
    read_liberty {*}$scope $sram_dir/lib/${master}_[dict get $corner_names $corner].lib
  }
  if {[info exists ::env(PARTITION_VIEWS)]} {
    read_liberty {*}$scope $::env(PARTITION_VIEWS)/dmc_sw_$corner.lib
  }
}

if {[info exists ::env(LOAD_DB)]} {
  read_db $::env(LOAD_DB)
} else {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
  if {[info exists ::env(PARTITION_VIEWS)]} {
    read_lef $::env(PARTITION_VIEWS)/dmc_sw.lef
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
}

# timing at the corner
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
source $platform_dir/setRC.tcl
set_timing_derate -early [expr {1.0 - $::env(TIMING_DERATE)}]
set_timing_derate -late [expr {1.0 + $::env(TIMING_DERATE)}]
