# clk_pix, the gated pixel clock from the top's root gate

create_clock -name clk_pix -period 8.0 [get_ports clk_pix]
set_clock_uncertainty -setup 0.24 [get_clocks clk_pix]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pix]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan_en and test_mode are low in functional use, so the scan muxes select
# their functional data and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set_load 0.010 [all_outputs]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_pix]

# pixel stream from the top's input registers (stage 0)
set pixels_in [get_ports {in_valid in_line in_frame in_slot in_data[*]}]
set_input_delay {*}$outside -max 3.0 $pixels_in
set_input_delay {*}$outside -min 0.2 $pixels_in

# active and pending configuration, load state and copy handshake
set config [get_ports {frame_lines[*] zone_gain[*] decay[*] next_range[*] planes_loaded cfg_done}]
set_input_delay {*}$outside -max 3.0 $config
set_input_delay {*}$outside -min 0.2 $config

# plane-store reads: requests through the clamps, data from the return register
set plane_data [get_ports {ps_rd_valid ps_rd_data[*]}]
set_input_delay {*}$outside -max 3.0 $plane_data
set_input_delay {*}$outside -min 0.2 $plane_data
set plane_request [get_ports {ps_rd_req ps_rd_addr[*]}]
set_output_delay {*}$outside -max 3.5 $plane_request
set_output_delay {*}$outside -min 0.0 $plane_request

# corrected pixels and status through the clamps
set pixels_out [get_ports {out_data[*] line_skip}]
set_output_delay {*}$outside -max 3.5 $pixels_out
set_output_delay {*}$outside -min 0.0 $pixels_out
set status [get_ports {cfg_req rows_ready busy}]
set_output_delay {*}$outside -max 3.5 $status
set_output_delay {*}$outside -min 0.0 $status

# domain reset from the sequencer's flip-flop
set_input_delay {*}$outside -max 3.0 [get_ports rst_sw_n]
set_input_delay {*}$outside -min 0.2 [get_ports rst_sw_n]

# scan chains
set_input_delay {*}$outside -max 3.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.2 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3.5 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
