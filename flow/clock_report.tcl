# clk_pix arrival at every register and SRAM clock pin of both levels, timed
# flat at the slow corner on the sign-off's wires, without derates
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
read_verilog $::env(SW_PNR)/6_final.v
read_verilog $::env(TOP_PNR)/6_final.v
link_design dmc_top
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(TOP_PNR)/6_final_slow.spef
read_spef -path u_sw $::env(SW_PNR)/6_final_slow.spef
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set arrivals {top {} partition {}}
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */A_CLK]] {
  if {![get_property $pin is_register_clock] || [get_full_name [get_property $pin clocks]] ne "clk_pix"} {
    continue
  }
  set level [expr {[string match u_sw/* [get_full_name $pin]] ? "partition" : "top"}]
  dict lappend arrivals $level [get_property $pin arrival_max_rise]
}
set file [open $::env(REPORT) w]
set all {}
dict for {level list} $arrivals {
  set list [lsort -real $list]
  set total 0.0
  foreach arrival $list {
    set total [expr {$total + $arrival}]
  }
  puts $file [format "%-9s %5d sinks  %.3f to %.3f ns  mean %.3f" $level [llength $list] \
    [lindex $list 0] [lindex $list end] [expr {$total / [llength $list]}]]
  lappend all {*}$list
}
set all [lsort -real $all]
set latency [lindex $all end]
set skew [expr {$latency - [lindex $all 0]}]
puts $file [format "both      %5d sinks  %.3f to %.3f ns  skew %.3f" [llength $all] [lindex $all 0] $latency $skew]
close $file
puts [format "clock report: insertion %.3f ns (target %.1f), skew %.3f ns (target %.1f)" \
  $latency $::env(TARGET_LATENCY) $skew $::env(TARGET_SKEW)]
