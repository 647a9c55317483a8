proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# input pin of a buffer, inverter or clock gate
proc tree_input {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

# net at the root of a buffer tree
proc buffer_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc pin_arrival {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

# the stage's slack line, which flow/metrics.py reads
proc slack_line {} {
  return [format "setup %.3f tns %.3f hold %.3f" [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min]]
}

# diodes for the antennas that a route left, and the route again round them
proc antenna_round {report} {
  remove_fillers
  repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_placement
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route -output_drc $report
}
