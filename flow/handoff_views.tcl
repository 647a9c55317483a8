# one view a session: a timing model written with several corners loaded
# takes the slow corner's clock-to-output
set ::env(SDC) $::env(VIEW_SDC)
# The constraint views read their files themselves: a mode's sources after
# the parasitics, so that the register that stands for the mean clock arrival
# is picked on routed wires, and a written file alone.
if {$::env(VIEW) in {sdc sdc_read sdc_origin}} {
  set ::env(SDC) {}
}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
if {$::env(SDC) ne ""} {
  set_propagated_clock [all_clocks]
}

set design $::env(DESIGN_NAME)
set out $::env(HANDOFF_DIR)

# abstract of the top
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}

# final netlist
if {$::env(VIEW) eq "netlist"} {
  write_verilog $out/$design.v
}

# nominal extraction, scaled for each corner as sign-off takes it
if {$::env(VIEW) eq "spef"} {
  set spef_name $design
  source $::env(FLOW_DIR)/extract.tcl
  dict for {corner scale} $::env(EXTRACTION_SCALE) {
    exec python3 $::env(FLOW_DIR)/spef_corners.py $::env(BUILD_DIR)/$design.spef \
      $::env(BUILD_DIR)/${design}_$corner.spef $scale
  }
}

# timing model of one corner, on the parasitics that are handed over
if {$::env(VIEW) eq "lib"} {
  read_spef $::env(SPEF)
  write_timing_model -library_name [file rootname [file tail $::env(LIBRARY)]] $::env(LIBRARY)
}

# constraints of one mode as the timer holds them, with the port budgets
# counted from a register clock pin instead of the sign-off procedure
if {$::env(VIEW) eq "sdc"} {
  read_spef $::env(SPEF)
  foreach sdc $::env(VIEW_SDC) {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  write_sdc $::env(MODE_SDC)
}

# read-back of a written mode: no message, and written again unchanged
if {$::env(VIEW) eq "sdc_read"} {
  sta::redirect_string_begin
  read_sdc $::env(MODE_SDC)
  set messages [string trim [sta::redirect_string_end]]
  if {$messages ne ""} {
    error "[file tail $::env(MODE_SDC)] read back with messages:\n$messages"
  }
  set again $::env(BUILD_DIR)/[file tail $::env(MODE_SDC)]
  write_sdc $again
  if {[catch {exec cmp -s $::env(MODE_SDC) $again}]} {
    error "[file tail $::env(MODE_SDC)] differs once read back and written again ($again)"
  }
  puts "read back [file tail $::env(MODE_SDC)]: [llength [all_clocks]] clocks, no message, written again unchanged"
}

# Origin of the port budgets at this corner: each clock's reference pin in the
# written mode, picked at the slow corner, against the mean arrival over the
# top's registers of that clock and against the register nearest to that
# mean here, which the project's own constraints would pick at this corner.
if {$::env(VIEW) eq "sdc_origin"} {
  read_spef $::env(SPEF)
  read_sdc $::env(MODE_SDC)
  set file [open $::env(MODE_SDC)]
  set text [read $file]
  close $file
  set references [dict create]
  foreach {- clock pin} [regexp -all -inline -- \
      {-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set references $clock $pin
  }
  if {[dict size $references] == 0} {
    error "[file tail $::env(MODE_SDC)] names no reference pin"
  }
  dict for {clock pin} $references {
    set arrivals {}
    foreach sink [get_pins -hierarchical */CLK] {
      if {[get_property $sink is_register_clock]
          && [get_full_name [get_property $sink clocks]] eq $clock} {
        lappend arrivals [get_property $sink arrival_max_rise]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set nearest [lindex $arrivals 0]
    foreach arrival $arrivals {
      if {abs($arrival - $mean) < abs($nearest - $mean)} {
        set nearest $arrival
      }
    }
    set reference [get_property [get_pins $pin] arrival_max_rise]
    puts [format "origin %s %s: reference %.4f ns, mean of %d registers %.4f ns, reference - mean %+.4f ns, reference - nearest %+.4f ns" \
      $::env(CORNER) $clock $reference [llength $arrivals] $mean [expr {$reference - $mean}] [expr {$reference - $nearest}]]
  }
}
