# Register and macro clock pins that the design's clock reaches, as database
# pins in the block's instance order: the sinks that the tree's balancing and
# raising steps measure.
proc clock_sinks {block} {
  set sinks {}
  foreach inst [$block getInsts] {
    foreach pin {CLK A_CLK} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set sta_pin [sta::db_to_sta_pin $iterm]
      if {[get_property $sta_pin is_register_clock]
          && [get_full_name [get_property $sta_pin clocks]] eq $::env(CLOCK_PORT)} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}
