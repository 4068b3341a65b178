[[mode]]
name = "func"
sdc = ["$constraints/reschen_raw.func.sdc"]

[[mode]]
name = "shift"
sdc = ["$constraints/reschen_raw.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "read_lane"
lef = "$lane_lef"
gds = "$lane_gds"
lib = { slow = "$lane_slow", typical = "$lane_typical", fast = "$lane_fast" }

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "bursts are taken as single transfers, the protection signals are ignored, and a sequential transfer is taken like a non-sequential one"

# clock-domain crossings, all in register_bridge and at the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.acknowledge", "u_register_bridge.request"]
reason = "the bridge's request and acknowledge, each through a two-flop synchronizer into the other clock"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_register_bridge.u_reset_sync.u_sync.stage1"]
modes = ["func"]
reason = "the AHB reset enters the clk side through a reset synchronizer, on assertion and release"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_lane_reset.u_sync.stage1"]
modes = ["func"]
reason = "the channel reset enters through a reset synchronizer, on assertion and release"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_write", "u_ahb_slave.request_address", "u_register_bridge.held_data"]
reason = "held by the hclk side while the request is high; the clk side takes them after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.response_error", "u_register_bridge.response_data"]
reason = "held by the clk side until the request falls; the hclk side takes them after the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# budgets the specification leaves to the project, derived in the implementation chapter
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["adc*", "fmt_*", "rw_ready", "ahb_h*", "hresetn", "rst_n", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["fmt_ready", "rw_valid", "rw_data*", "rw_id*", "rw_head*", "rw_header", "rw_last", "ahb_hreadyout", "ahb_hrdata*", "ahb_hresp", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 16.0]
