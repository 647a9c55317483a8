# The partition's clock runs through the slot, as with a root gate that never
# closes: every pin of its clock network switches at the pixel clock's rate.
set period [get_property [get_clocks clk_pix] period]
set clock_pins [get_pins -of_objects [get_cells u_sw/*] -filter "is_clock"]
puts "forced [llength $clock_pins] clock pins of the partition"
set_power_activity -pins $clock_pins -density [expr {2.0 / $period}] -duty 0.5
