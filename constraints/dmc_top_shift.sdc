# clocks, both at the tester's shift rate

create_clock -name clk_pix -period 40.0 [get_ports clk_pix]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan_en and test_mode are high throughout shift: every flip-flop takes its
# scan input, the reset synchronizers are bypassed, the clock gates are open,
# pwr_sw_en is forced high and the clamps are released
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

set_load 0.010 [all_outputs]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set pixel [at_mean_arrival clk_pix]
set ring [at_mean_arrival clk_ring]

# scan chains 0 to 17 on clk_pix, 18 and 19 on clk_ring, at the north-west corner
set pixel_in {}
set pixel_out {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend pixel_in "scan_in\[$chain\]"
  lappend pixel_out "scan_out\[$chain\]"
}
set_input_delay {*}$pixel -max 8.0 [get_ports $pixel_in]
set_input_delay {*}$pixel -min 0.2 [get_ports $pixel_in]
set_output_delay {*}$pixel -max 8.0 [get_ports $pixel_out]
set_output_delay {*}$pixel -min 0.0 [get_ports $pixel_out]
set_input_delay {*}$ring -max 8.0 [get_ports {scan_in[18] scan_in[19]}]
set_input_delay {*}$ring -min 0.2 [get_ports {scan_in[18] scan_in[19]}]
set_output_delay {*}$ring -max 8.0 [get_ports {scan_out[18] scan_out[19]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[18] scan_out[19]}]

# functional ports keep their budgets
set_input_delay {*}$pixel -max 3.2 [get_ports {pix_i_*}]
set_input_delay {*}$pixel -min 0.2 [get_ports {pix_i_*}]
set_output_delay {*}$pixel -max 4.4 [get_ports {pix_o_*}]
set_output_delay {*}$pixel -min 0.0 [get_ports {pix_o_*}]
set_input_delay {*}$pixel -max 3.6 [get_ports {plane_valid plane_data[*] plane_last}]
set_input_delay {*}$pixel -min 0.2 [get_ports {plane_valid plane_data[*] plane_last}]
set_output_delay {*}$pixel -max 3.6 [get_ports plane_ready]
set_output_delay {*}$pixel -min 0.0 [get_ports plane_ready]
set_input_delay {*}$ring -max 20.0 [get_ports {ring_i_*}]
set_input_delay {*}$ring -min 0.2 [get_ports {ring_i_*}]
set_output_delay {*}$ring -max 20.0 [get_ports {ring_o_*}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_o_*}]

# resets
# In test mode both resets bypass their synchronizers and reach every
# flip-flop of their domain asynchronously, and they are held released during
# shift, so their delay is bounded to half the shift period and hold against a
# clock has no meaning.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_pix_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_pix_n rst_ring_n}]

# load switch
# pwr_sw_good comes from the external switch with no timing to either clock.
# Test mode holds the fault reset synchronizer released, so the pin reaches
# only the plain two-flop synchronizer of the sequencer, and its delay is
# bounded to one pixel period and not hold-timed, as in the functional mode.
# The input delay of 0 on clk_pix only gives the synchronizer's first flop a
# clocked start, without which the timer counts its D pin unconstrained; the
# bound below replaces the clock's setup check on every path from the pin.
set_input_delay 0.0 -clock clk_pix [get_ports pwr_sw_good]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports pwr_sw_good]
set_false_path -hold -from [get_ports pwr_sw_good]

# clock-domain crossings
# The chains stay inside one clock, and the functional crossings between the
# asynchronous clocks pass synchronizers or held words as in the functional
# mode. Each crossing path is bounded to one pixel period, and hold across the
# clocks has no meaning.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_ring]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_pix]
