# clocks

create_clock -name clk_pix -period 8.0 [get_ports clk_pix]
create_clock -name clk_ring -period 50.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan_en and test_mode are low in functional use, so the scan muxes select
# their functional data, the resets pass their synchronizers and the clock
# gates follow their enables
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set_load 0.010 [all_outputs]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set pixel [at_mean_arrival clk_pix]
set ring [at_mean_arrival clk_ring]

# clk_pix: pixel input, west edge
set_input_delay {*}$pixel -max 3.2 [get_ports {pix_i_*}]
set_input_delay {*}$pixel -min 0.2 [get_ports {pix_i_*}]

# clk_pix: pixel output, east edge
set_output_delay {*}$pixel -max 4.4 [get_ports {pix_o_*}]
set_output_delay {*}$pixel -min 0.0 [get_ports {pix_o_*}]

# clk_pix: plane load port, north edge
set_input_delay {*}$pixel -max 3.6 [get_ports {plane_valid plane_data[*] plane_last}]
set_input_delay {*}$pixel -min 0.2 [get_ports {plane_valid plane_data[*] plane_last}]
set_output_delay {*}$pixel -max 3.6 [get_ports plane_ready]
set_output_delay {*}$pixel -min 0.0 [get_ports plane_ready]

# clk_ring: ring node, north edge
set_input_delay {*}$ring -max 20.0 [get_ports {ring_i_*}]
set_input_delay {*}$ring -min 0.2 [get_ports {ring_i_*}]
set_output_delay {*}$ring -max 20.0 [get_ports {ring_o_*}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_o_*}]

# resets
# Both resets are asserted asynchronously and reach only their two-stage
# reset synchronizers, so their delay is bounded to one pixel period and hold
# against a clock has no meaning.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_pix_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_pix_n rst_ring_n}]

# load switch
# pwr_sw_good comes from the external switch with no timing to either clock.
# It clears the fault reset synchronizer, whose output closes the clamps at
# once, and feeds one plain two-flop synchronizer, so its delay is bounded to
# one pixel period and not hold-timed.
# The input delay of 0 on clk_pix only gives the synchronizer's first flop a
# clocked start, without which the timer counts its D pin unconstrained; the
# bound below replaces the clock's setup check on every path from the pin.
set_input_delay 0.0 -clock clk_pix [get_ports pwr_sw_good]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports pwr_sw_good]
set_false_path -hold -from [get_ports pwr_sw_good]
# pwr_sw_en drives the external switch, which answers in microseconds, so the
# path from its flip-flop is bounded to one pixel period and not hold-timed.
set_max_delay 8.0 -ignore_clock_latency -to [get_ports pwr_sw_en]
set_false_path -hold -to [get_ports pwr_sw_en]

# scan chains 0 to 17 on clk_pix, 18 and 19 on clk_ring, at the north-west corner
set pixel_in {}
set pixel_out {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend pixel_in "scan_in\[$chain\]"
  lappend pixel_out "scan_out\[$chain\]"
}
set_input_delay {*}$pixel -max 2.0 [get_ports $pixel_in]
set_input_delay {*}$pixel -min 0.2 [get_ports $pixel_in]
set_output_delay {*}$pixel -max 2.0 [get_ports $pixel_out]
set_output_delay {*}$pixel -min 0.0 [get_ports $pixel_out]
set_input_delay {*}$ring -max 8.0 [get_ports {scan_in[18] scan_in[19]}]
set_input_delay {*}$ring -min 0.2 [get_ports {scan_in[18] scan_in[19]}]
set_output_delay {*}$ring -max 8.0 [get_ports {scan_out[18] scan_out[19]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[18] scan_out[19]}]

# clock-domain crossings
# clk_pix and clk_ring are asynchronous. The handshake's request and
# acknowledge pass two-flop synchronizers, and the mailbox and status words are
# held while they are taken, two pixel periods after the synchronized edge at
# the earliest. Each crossing path is bounded to one pixel period, and hold
# across the clocks has no meaning.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_ring]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_pix]
