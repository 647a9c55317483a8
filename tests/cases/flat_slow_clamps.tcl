# Every isolation clamp takes 4 ns from its data input, as if the clamp row
# stood far from the partition's pins, so the paths out of the partition miss
# the period.
foreach cell [get_cells u_iso_*] {
  set data [get_pins -of_objects $cell -filter "direction == input"]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  foreach pin $data {
    if {[get_name [get_property $pin liberty_port]] eq "A"} {
      set_assigned_delay -cell -from $pin -to $output 4.0
    }
  }
}
