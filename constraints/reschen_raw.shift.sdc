create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

source build/platform/longlife.sdc

# The lane's view gives its outputs no fanout limit, though a lane drives each with a cell whose limit is 8,
# so the kit's limit is set on the top's nets as well.
set_max_fanout 8 [current_design]

# shift mode selects the scan path, opens every clock gate and takes every
# reset straight from its pin
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set channel [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# the tester and the board each take 16 ns of a shift cycle

# scan chains: 0 to 18 in clk, 19 in hclk
set channel_in {}
set channel_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend channel_in "scan_in\[$chain\]"
  lappend channel_out "scan_out\[$chain\]"
}
set_input_delay {*}$channel -max 16.0 [get_ports $channel_in]
set_input_delay {*}$channel -min 0.0 [get_ports $channel_in]
set_output_delay {*}$channel -max 16.0 [get_ports $channel_out]
set_output_delay {*}$channel -min 0.0 [get_ports $channel_out]
set_input_delay {*}$fabric -max 16.0 [get_ports {scan_in[19]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$fabric -max 16.0 [get_ports {scan_out[19]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[19]}]

# resets, straight to the registers' reset pins
set_input_delay {*}$channel -max 16.0 [get_ports rst_n]
set_input_delay {*}$channel -min 0.0 [get_ports rst_n]
set_input_delay {*}$fabric -max 16.0 [get_ports hresetn]
set_input_delay {*}$fabric -min 0.0 [get_ports hresetn]

# functional ports, held by the tester while shifting
set_input_delay {*}$channel -max 16.0 [get_ports {adc*_valid adc*_data[*] fmt_valid fmt_data[*] fmt_id[*] fmt_head[*] fmt_last rw_ready}]
set_input_delay {*}$channel -min 0.0 [get_ports {adc*_valid adc*_data[*] fmt_valid fmt_data[*] fmt_id[*] fmt_head[*] fmt_last rw_ready}]
set_output_delay {*}$channel -max 16.0 [get_ports {fmt_ready rw_valid rw_data[*] rw_id[*] rw_head[*] rw_header rw_last}]
set_output_delay {*}$channel -min 0.0 [get_ports {fmt_ready rw_valid rw_data[*] rw_id[*] rw_head[*] rw_header rw_last}]
set_input_delay {*}$fabric -max 16.0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric -min 0.0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$fabric -max 16.0 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_output_delay {*}$fabric -min 0.0 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]

# Paths between hclk and clk run through register_bridge, whose two-flop
# synchronizers carry flags and whose data is held, and in this mode also
# from hresetn through the reset bypass of its clk side. The tester holds
# both resets while it shifts, so one shift period bounds them.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# no hold check between the asynchronous clocks, for the reason above
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# the same bound from clk to hclk, for the reason above
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# no hold check from clk to hclk, for the reason above
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
