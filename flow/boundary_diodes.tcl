set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set partition [$block findInst $::env(PARTITION_INSTANCE)]
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
set partition_box [$partition getBBox]
set outside [expr {round(($::env(PARTITION_HALO) + 2.0) * $dbu)}]

proc add_diode {block master net x y} {
  set diode [odb::dbInst_create $block $master "boundary_diode_[incr ::boundary_diodes]"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

# a diode just outside the partition pin of each input, and beside each gate
# that an output drives
set ::boundary_diodes 0
foreach iterm [$partition getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$iterm isInputSignal]} {
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {$y >= [$partition_box yMax]} {
      set y [expr {[$partition_box yMax] + $outside}]
    } elseif {$x >= [$partition_box xMax]} {
      set x [expr {[$partition_box xMax] + $outside}]
    }
    add_diode $block $diode_master $net $x $y
  } else {
    foreach load [$net getITerms] {
      if {[$load getInst] ne $partition && [$load isInputSignal]} {
        add_diode $block $diode_master $net {*}[[$load getInst] getLocation]
      }
    }
  }
}
detailed_placement
puts "boundary diodes: $::boundary_diodes"
