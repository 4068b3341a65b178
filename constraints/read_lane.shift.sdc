create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

source build/platform/longlife.sdc

# shift mode selects the scan path, opens every clock gate and takes every
# reset straight from rst_n
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set channel [at_mean_arrival clk]

# the tester and the top each take 16 ns of a shift cycle

# scan chains
set_input_delay {*}$channel -max 16.0 [get_ports {scan_in[*]}]
set_input_delay {*}$channel -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$channel -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$channel -min 0.0 [get_ports {scan_out[*]}]

# channel reset, straight to the registers' reset pins
set_input_delay {*}$channel -max 16.0 [get_ports rst_n]
set_input_delay {*}$channel -min 0.0 [get_ports rst_n]

# functional ports, held by the tester while shifting
set_input_delay {*}$channel -max 16.0 [get_ports {adc_valid adc_data[*] wc_valid wc_kind[*] wc_data[*] vf_ready}]
set_input_delay {*}$channel -min 0.0 [get_ports {adc_valid adc_data[*] wc_valid wc_kind[*] wc_data[*] vf_ready}]
set_output_delay {*}$channel -max 16.0 [get_ports {vf_valid vf_kind[*] vf_data[*]}]
set_output_delay {*}$channel -min 0.0 [get_ports {vf_valid vf_kind[*] vf_data[*]}]
