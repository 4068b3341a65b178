create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

source build/platform/longlife.sdc

# The lane's view gives its outputs no fanout limit, though a lane drives each with a cell whose limit is 8,
# so the kit's limit is set on the top's nets as well.
set_max_fanout 8 [current_design]

# functional mode holds the scan path and the reset bypass off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set channel [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# samples
set_input_delay {*}$channel -max 4.4 [get_ports {adc*_valid adc*_data[*]}]
set_input_delay {*}$channel -min 0.0 [get_ports {adc*_valid adc*_data[*]}]

# formatter stream
set_input_delay {*}$channel -max 3.5 [get_ports {fmt_valid fmt_data[*] fmt_id[*] fmt_head[*] fmt_last}]
set_input_delay {*}$channel -min 0.0 [get_ports {fmt_valid fmt_data[*] fmt_id[*] fmt_head[*] fmt_last}]
set_output_delay {*}$channel -max 3.5 [get_ports fmt_ready]
set_output_delay {*}$channel -min 0.0 [get_ports fmt_ready]

# rewrite stream
set_input_delay {*}$channel -max 3.5 [get_ports rw_ready]
set_input_delay {*}$channel -min 0.0 [get_ports rw_ready]
set_output_delay {*}$channel -max 3.5 [get_ports {rw_valid rw_data[*] rw_id[*] rw_head[*] rw_header rw_last}]
set_output_delay {*}$channel -min 0.0 [get_ports {rw_valid rw_data[*] rw_id[*] rw_head[*] rw_header rw_last}]

# AHB-Lite, with hresetn released synchronously to hclk by the system
set_input_delay {*}$fabric -max 8.0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric -min 0.0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$fabric -max 9.0 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_output_delay {*}$fabric -min 0.0 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric -max 8.0 [get_ports hresetn]
set_input_delay {*}$fabric -min 0.0 [get_ports hresetn]

# scan chains: 0 to 18 in clk, 19 in hclk
set channel_in {}
set channel_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend channel_in "scan_in\[$chain\]"
  lappend channel_out "scan_out\[$chain\]"
}
set_input_delay {*}$channel -max 3.5 [get_ports $channel_in]
set_input_delay {*}$channel -min 0.0 [get_ports $channel_in]
set_output_delay {*}$channel -max 3.5 [get_ports $channel_out]
set_output_delay {*}$channel -min 0.0 [get_ports $channel_out]
set_input_delay {*}$fabric -max 3.5 [get_ports {scan_in[19]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$fabric -max 3.5 [get_ports {scan_out[19]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[19]}]

# The channel reset is asynchronous and only reaches the first stage of its
# synchronizers, so it is bounded to one clk period and has no hold check.
# Its input delay only gives the bound a start in clk.
set_input_delay {*}$channel 0.0 [get_ports rst_n]
set_max_delay 8.695 -ignore_clock_latency -from [get_ports rst_n]
# no hold check on the asynchronous channel reset, for the reason above
set_false_path -hold -from [get_ports rst_n]

# Every path between hclk and clk runs through register_bridge, where a
# two-flop synchronizer carries the request or acknowledge and the data is
# held for at least two cycles of the receiving clock. One clk period bounds
# the skew between a flag and its data.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# the synchronizer takes care of hold between hclk and clk, for the reason above
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# the same bound from clk to hclk, for the reason above
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# the synchronizer takes care of hold between clk and hclk, for the reason above
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# The AHB reset is data to the channel side's reset synchronizer. Its
# arrival counts from the hclk edge through the fabric's 8.0 ns and the hclk
# tree, which alone leave less than the one-period bound, so this crossing
# gets two clk periods: one for the fabric and the tree, one for the wire.
set_max_delay 17.39 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
