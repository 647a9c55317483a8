# Clock nets go first and are held near their shortest length. Left to the
# router, the top's trunks came out up to 2.4 times their span, around the
# SRAMs, and the branches grew by 0 to 27% against the tree's estimate.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set box [$net getTermBBox]
  set span [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / double($dbu)}]
  set_net_routing -max_length [expr {$::env(CLOCK_ROUTE_STRETCH) * $span + $::env(CLOCK_ROUTE_SLACK)}] \
    [get_nets [$net getName]]
  incr clock_nets
}
puts "clock routing: $clock_nets clock nets bounded"
