# The top's mean clock arrival, grown by $growth, against the partition's (its
# pin arrival plus the mean that its views measured) gives $balance_excess.
# With $balance_apply set, buffers of the single-fanout chain on the top's
# trunk are taken out until the excess is gone, and with $balance_estimate the
# placement's parasitics are estimated again after each.
source $::env(FLOW_DIR)/clock_sinks.tcl
set file [open $::env(PARTITION_VIEWS)/dmc_sw_latency.txt]
set partition_mean [lindex [read $file] 1]
close $file
set_timing_derate -early 1.0
set_timing_derate -late 1.0

proc top_mean {block} {
  set total 0.0
  set sinks [clock_sinks $block]
  foreach iterm $sinks {
    set total [expr {$total + [pin_arrival $iterm]}]
  }
  return [expr {$total / [llength $sinks]}]
}

set block [ord::get_db_block]
set partition_pin [[$block findInst $::env(PARTITION_INSTANCE)] findITerm $::env(CLOCK_PORT)]
set balance_excess [expr {([top_mean $block] - [pin_arrival $partition_pin]) * $growth - $partition_mean}]
puts [format "clock balance: top registers %.3f ns, partition registers %.3f ns" [top_mean $block] \
  [expr {[pin_arrival $partition_pin] + $partition_mean}]]

# the trunk of the top's own registers: from the port down, past the branch
# to the partition, as long as one buffer alone carries on; single-fanout
# links of it are the chain
set partition_path {}
set net [$partition_pin getNet]
for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    break
  }
  lappend partition_path [$driver getInst]
  set input [tree_input [$driver getInst]]
  set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
}
set net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set chain {}
for {set depth 0} {$depth < 64} {incr depth} {
  set loads [lsearch -all -inline -not -exact [$net getITerms] [driver_of $net]]
  set others [lmap iterm $loads {expr {[$iterm getInst] in $partition_path ? [continue] : $iterm}}]
  set shared [expr {$others eq {} && [llength $loads] == 1}]
  set next [expr {$shared ? [lindex $loads 0] : [lindex $others 0]}]
  if {!$shared && [llength $others] != 1 || ![string match sg13g2_buf_* [[[$next getInst] getMaster] getName]]} {
    break
  }
  set buffer [$next getInst]
  set output [[$buffer findITerm X] getNet]
  if {!$shared && [llength $loads] == 1 && [llength [$output getITerms]] == 2} {
    lappend chain $buffer
  }
  set net $output
}

set balance_removed 0
foreach buffer [expr {$balance_apply ? $chain : {}}] {
  set delay [expr {[pin_arrival [$buffer findITerm X]] - [pin_arrival [$buffer findITerm A]]}]
  if {$balance_excess - $delay / 2 < 0} {
    break
  }
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  set balance_excess [expr {$balance_excess - $delay}]
  incr balance_removed
  if {$balance_estimate} {
    estimate_parasitics -placement
  }
}
puts [format "clock balance: %d of %d chain buffers taken out, %.3f ns left over" \
  $balance_removed [llength $chain] $balance_excess]
set_timing_derate -early [expr {1.0 - $::env(TIMING_DERATE)}]
set_timing_derate -late [expr {1.0 + $::env(TIMING_DERATE)}]
