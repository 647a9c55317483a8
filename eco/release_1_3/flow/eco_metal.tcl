source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set started [clock seconds]

# the change
set gates {}
set connects {}
set file [open $::env(ECO_CHANGE)]
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  switch -- [lindex $line 0] {
    gate {
      lassign $line - name master pins
      lappend gates [list $name $master $pins]
    }
    connect {
      lassign $line - inst pin net
      lappend connects [list $inst $pin $net]
    }
    default {
      error "eco: cannot read '$line' in $::env(ECO_CHANGE)"
    }
  }
}
close $file

# free spares: every input on a tie cell, the output open
set spare_pattern "^$::env(SPARE_PREFIX)_(\\d+)_"
set free {}
foreach inst [$block getInsts] {
  if {![regexp $spare_pattern [$inst getName] - cluster] || [string match *_tie_* [$inst getName]]} {
    continue
  }
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        set tied 0
      }
    } elseif {$net eq "NULL" || ![string match *_tie_*_lo [$net getName]]} {
      set tied 0
    }
  }
  if {$tied} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc released_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in the released layout"
  }
  return $net
}

# Each gate goes to the free spare of its type nearest the cells that it
# connects: the drivers of its inputs and the cells that its output feeds.
set anchors {}
foreach gate $gates {
  lassign $gate name master pins
  set points {}
  foreach {pin net} $pins {
    if {[string index $net 0] ne "@"} {
      foreach iterm [[released_net $block $net] getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend points [centre [$iterm getInst]]
        }
      }
    }
  }
  foreach connect $connects {
    lassign $connect inst_name pin net
    if {$net eq "@$name"} {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "eco: no instance $inst_name in the released layout"
      }
      lappend points [centre $inst]
    }
  }
  dict set anchors $name $points
}
set chosen {}
foreach gate $gates {
  lassign $gate name master pins
  set points [dict get $anchors $name]
  foreach {pin net} $pins {
    if {[string index $net 0] eq "@" && [dict exists $chosen [string range $net 1 end]]} {
      lappend points [centre [dict get $chosen [string range $net 1 end]]]
    }
  }
  if {[llength $points] == 0} {
    error "eco: gate $name connects no placed cell"
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]
  if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
    error "eco: no free spare $master for gate $name"
  }
  set best ""
  foreach inst [dict get $free $master] {
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
  dict set chosen $name $best
  puts [format "eco: gate %s on %s, %.1f um from the centre of its %d connections" $name [$best getName] \
    [expr {double($best_distance) / $dbu}] [llength $points]]
}

# the edit, between the two halves of an incremental global route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_CLOCK_ROUTING_LAYER)
foreach {layers adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

set touched {}
proc move_pin {iterm net} {
  global touched
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
  }
  # spares and their ties are dont_touch, which bars any edit
  set inst [$iterm getInst]
  set keep [$inst isDoNotTouch]
  set keep_old [expr {$old ne "NULL" && [$old isDoNotTouch]}]
  $inst setDoNotTouch 0
  if {$keep_old} {
    $old setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $keep
  if {$keep_old} {
    $old setDoNotTouch 1
  }
  dict set touched [$net getName] $net
}

set new_nets {}
foreach gate $gates {
  lassign $gate name master pins
  set net_name eco_$name
  if {[$block findNet $net_name] ne "NULL"} {
    error "eco: net $net_name exists in the released layout"
  }
  dict set new_nets $name [odb::dbNet_create $block $net_name]
}
proc net_of {block new_nets reference} {
  if {[string index $reference 0] eq "@"} {
    set name [string range $reference 1 end]
    if {![dict exists $new_nets $name]} {
      error "eco: no gate $name"
    }
    return [dict get $new_nets $name]
  }
  return [released_net $block $reference]
}

set rows {}
foreach gate $gates {
  lassign $gate name master pins
  set inst [dict get $chosen $name]
  regexp $spare_pattern [$inst getName] - cluster
  foreach {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      error "eco: $master has no input $pin"
    }
    move_pin $iterm [net_of $block $new_nets $reference]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      move_pin $iterm [dict get $new_nets $name]
    }
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend rows [list [$inst getName] $master $cluster $name [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    }
  }
}
foreach connect $connects {
  lassign $connect inst_name pin reference
  set iterm [[$block findInst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
    error "eco: $inst_name has no input $pin"
  }
  move_pin $iterm [net_of $block $new_nets $reference]
}

# Only the touched nets lose their wires. The router keeps every other wire
# unless it must make room.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $gates] spares used, [llength $connects] released pins moved, [dict size $touched] nets routed again"
source $::env(FLOW_DIR)/clock_routing.tcl
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/eco_metal_congestion.rpt
detailed_route -output_drc $::env(BUILD_DIR)/eco_metal_drc.rpt

# no diode may be added, so an antenna that routing leaves is reported
set file [open $::env(BUILD_DIR)/eco_metal_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
set antennas [check_antennas -report_file $::env(BUILD_DIR)/eco_metal_antenna.rpt]
puts "eco: $violations router violations and $antennas antenna violations left"
check_placement

write_db $::env(BUILD_DIR)/6_final.odb
write_def $::env(BUILD_DIR)/6_final.def

# the list of used spares
set file [open $::env(BUILD_DIR)/spares_used.csv w]
puts $file "# generated by flow/eco_metal.tcl from [file tail $::env(ECO_CHANGE)] on the released layout; do not edit"
puts $file "spare,master,cluster,gate,pin,net"
foreach row $rows {
  puts $file [join $row ,]
}
close $file

# timing on the extracted wires, with every path through a new net
set spef_name 6_final
source $::env(FLOW_DIR)/extract.tcl
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set paths $::env(BUILD_DIR)/eco_metal_paths.rpt
close [open $paths w]
foreach gate $gates {
  set net eco_[lindex $gate 0]
  set file [open $paths a]
  puts $file "\nnet $net"
  close $file
  report_checks -through [get_nets $net] -path_delay max -format end -group_path_count 20 -digits 3 >> $paths
  report_checks -through [get_nets $net] -path_delay min -format end -group_path_count 20 -digits 3 >> $paths
}
report_checks -path_delay max -group_path_count 5 -fields {fanout} -digits 3 > $::env(BUILD_DIR)/6_final_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $::env(BUILD_DIR)/6_final_hold.rpt
puts "setup [format %.3f $setup] tns [format %.3f [sta::total_negative_slack -max]] hold [format %.3f $hold]"
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts "eco: setup [format %.3f $setup] hold [format %.3f $hold], $limits slew, load or fanout violations,\
  [expr {[clock seconds] - $started}] s"
