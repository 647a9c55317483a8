# The root gate's clock arc is cut, as by a gate whose clock pin was tied off,
# so no clock reaches the partition's registers and macros.
foreach cell [get_cells *u_root_gate*] {
  set clock [get_pins -of_objects $cell -filter "direction == input && is_clock"]
  set gated [get_pins -of_objects $cell -filter "direction == output"]
  set_disable_timing -from [get_name [get_property $clock liberty_port]] -to [get_name [get_property $gated liberty_port]] $cell
}
