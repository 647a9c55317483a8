set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out
set_thread_count [expr {[info exists env(TOOL_THREADS)] ? $env(TOOL_THREADS) : 8}]

# slow corner, macros last
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# cells left to later steps
# Flip-flops with an inverted output are barred so that every register maps to
# sg13g2_dfrbpq, whose scan twin sg13g2_sdfrbpq is swapped in after the floorplan.
set_dont_use -quiet {
  sg13g2_IOPad* sg13g2_sdf* sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dlygate4sd*
  sg13g2_lgcp_1 sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold
}

# registers as written
# The sign-off rtl check pairs registers by name and stored value, so none may be
# joined, dropped for a constant value or stored inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# clock gates on register enables
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4

# sources
set blackboxes [expr {[info exists env(SYNTH_BLACKBOX)] ? $env(SYNTH_BLACKBOX) : ""}]
foreach box $blackboxes {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$env(SYNTH_FILES)

# functional constraints
foreach sdc $env(SYNTH_SDC) {
  read_sdc -read_dir /opt/signoff $sdc
}

# instantiated clock gates, isolation clamps and their enable inverter stay as placed
set placed [get_cells -hierarchical -quiet -filter {ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_and2_1 || ref_name == sg13g2_inv_1}]
if {[llength $placed]} {
  set_dont_touch $placed
}

synthesize -effort high -stages $out/stages
write_hints $out/stages
write_netlist $out/$top.v
write_register_record $out/registers.tsv

# reports
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt

# figures for the hand-off: logic cells leave out buffers and tie cells
# The worst slack is the estimate of the layout (FLOW-040), since report_results
# takes ideal clocks and counts no tree at the ports.
set estimated 1e30
set report [open $out/estimate.txt]
foreach line [split [read $report] \n] {
  if {[regexp {, slack (-?[0-9.]+)$} $line -> slack]} {
    set estimated [expr {min($estimated, $slack)}]
  }
}
close $report
set cells 0
set logic 0
set flops 0
set inferred 0
set instantiated 0
set blocks 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  incr cells
  if {$name in $blackboxes} {
    incr blocks
    continue
  }
  if {[get_property $cell is_macro]} {
    incr blocks
    set macro_area [expr {$macro_area + [get_property $cell area]}]
    continue
  }
  set cell_area [expr {$cell_area + [get_property $cell area]}]
  if {[get_property $cell is_buffer] || [string match sg13g2_tie* $name]} continue
  incr logic
  if {[string match sg13g2_df* $name]} {
    incr flops
  }
  if {$name eq "sg13g2_slgcp_1"} {
    if {[string match clockgate* [get_name $cell]]} {
      incr inferred
    } else {
      incr instantiated
    }
  }
}
set summary [open $out/summary.txt w]
puts $summary "top $top"
puts $summary "cells $cells"
puts $summary "logic_cells $logic"
puts $summary "flops $flops"
puts $summary "clock_gates_inferred $inferred"
puts $summary "clock_gates_instantiated $instantiated"
puts $summary "macros $blocks"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "worst_slack_ns [format %.3f $estimated]"
puts $summary "ideal_clock_slack_ns [format %.3f [worst_slack -max]]"
close $summary
