create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

source build/platform/longlife.sdc

# functional mode holds the scan path and the reset bypass off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set channel [at_mean_arrival clk]

# every port is registered at the pin, so the top takes 6.5 ns of each
# port path and leaves the lane 2.2 ns beside the uncertainty

# samples
set_input_delay {*}$channel -max 6.5 [get_ports {adc_valid adc_data[*]}]
set_input_delay {*}$channel -min 0.0 [get_ports {adc_valid adc_data[*]}]

# down bus
set_input_delay {*}$channel -max 6.5 [get_ports {wc_valid wc_kind[*] wc_data[*]}]
set_input_delay {*}$channel -min 0.0 [get_ports {wc_valid wc_kind[*] wc_data[*]}]

# up bus
set_input_delay {*}$channel -max 6.5 [get_ports vf_ready]
set_input_delay {*}$channel -min 0.0 [get_ports vf_ready]
set_output_delay {*}$channel -max 6.5 [get_ports {vf_valid vf_kind[*] vf_data[*]}]
set_output_delay {*}$channel -min 0.0 [get_ports {vf_valid vf_kind[*] vf_data[*]}]

# channel reset, already synchronized in the top
set_input_delay {*}$channel -max 6.5 [get_ports rst_n]
set_input_delay {*}$channel -min 0.0 [get_ports rst_n]

# scan chains
set_input_delay {*}$channel -max 6.5 [get_ports {scan_in[*]}]
set_input_delay {*}$channel -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$channel -max 6.5 [get_ports {scan_out[*]}]
set_output_delay {*}$channel -min 0.0 [get_ports {scan_out[*]}]
