# clk_pix, the gated pixel clock, at the tester's shift rate

create_clock -name clk_pix -period 40.0 [get_ports clk_pix]
set_clock_uncertainty -setup 0.24 [get_clocks clk_pix]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pix]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan_en and test_mode are high throughout shift, so every flip-flop takes its
# scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

set_load 0.010 [all_outputs]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_pix]

# scan chains from and to the top's scan ports at its north-west corner
set_input_delay {*}$outside -max 12.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.2 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 12.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# functional inputs from top registers, which shift too
set inputs [get_ports {in_valid in_line in_frame in_slot in_data[*] frame_lines[*] zone_gain[*] decay[*]
                       next_range[*] planes_loaded cfg_done ps_rd_valid ps_rd_data[*] rst_sw_n}]
set_input_delay {*}$outside -max 3.0 $inputs
set_input_delay {*}$outside -min 0.2 $inputs

# functional outputs into the clamps
set outputs [get_ports {out_data[*] line_skip ps_rd_req ps_rd_addr[*] cfg_req rows_ready busy}]
set_output_delay {*}$outside -max 3.5 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
