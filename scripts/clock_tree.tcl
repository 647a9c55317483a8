# Insertion delay and skew are properties of the built tree, so they are read
# without the constraints' on-chip variation derates.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set table [open $::env(CLOCK_SINKS) w]
puts $table "clock\tpin\tcell\tlate_ns\tearly_ns"
foreach pin [all_registers -clock_pins -edge_triggered] {
  set instance [get_property $pin instance]

  # clock gates and dividers drive the tree, they do not end it
  set drives_clock 0
  foreach output [get_pins -of_objects $instance -filter "direction == output"] {
    if {[get_property $output is_clock]} {
      set drives_clock 1
    }
  }
  if {$drives_clock} {
    continue
  }

  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {![llength $clocks]} {
    set clocks none
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  foreach clock $clocks {
    puts $table "$clock\t[get_full_name $pin]\t[get_property $instance ref_name]\t$late\t$early"
  }
}
close $table
puts "CLOCK sinks written"
